// Cell router from the four scatter lanes to the write queues of the four sorted banks.
module dogpf_router #(
  parameter int QUEUE_DEPTH = 12
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             lane_clk,

  // SCATTER
  input  logic                   sc_start,
  input  logic                   sc_set,
  input  logic                   sc_beat,
  input  logic [3:0]             sc_valid,
  input  logic [3:0][9:0]        sc_slot,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][63:0]       sc_particle,    // span in the weight field's low bits
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   sc_last,
  output logic                   sc_hold,
  output logic [1:0]             conflict_inc,

  // QUEUE HEADS
  output logic [3:0][1:0]        pop,
  output logic [3:0][1:0][57:0]  head,
  output logic [1:0]             last_push,
  output logic                   beat_pending
);

  // BANK PICK
  // A particle with n teeth may take any of its first min(n, 4) slots. In lane order, each takes
  // the slot whose bank the lower lanes of the beat have picked least, the lowest on a tie.
  logic [3:0]      live;
  logic [3:0][1:0] span;         // candidate slots less one
  logic [3:0][1:0] step;         // t, picked slot less the first tooth
  logic [3:0][1:0] bank;
  logic [2:0][3:0] picked;       // [lane][bank]
  logic [3:0][1:0] rank;         // lower lanes of the beat in the same bank
  logic [3:0][3:0] match;        // [bank][lane]
  logic [3:0][2:0] count;
  logic [3:0][9:0] slot;

  for (genvar k = 0; k < 4; k++) begin : g_lane
    logic [3:0][1:0] earlier;    // [bank] picks of the lower lanes
    logic [3:0][1:0] load;       // [t] picks of the bank at slot j0 + t
    logic [1:0]      best;

    assign live[k] = sc_beat && sc_valid[k];
    assign span[k] = sc_particle[k][49:48];

    for (genvar b = 0; b < 4; b++) begin : g_before
      assign earlier[b] = 2'(k > 0 && picked[0][b]) + 2'(k > 1 && picked[1][b]) + 2'(k > 2 && picked[2][b]);
    end

    for (genvar t = 0; t < 4; t++) begin : g_load
      assign load[t] = earlier[2'(sc_slot[k][1:0] + 2'(t))];
    end

    always_comb begin
      best = 2'd0;
      for (int t = 1; t < 4; t++) begin
        if ((2'(t) <= span[k]) && (load[t] < load[best])) begin
          best = 2'(t);
        end
      end
    end

    assign step[k] = best;
    assign bank[k] = sc_slot[k][1:0] + step[k];
    assign rank[k] = load[step[k]];
    assign slot[k] = sc_slot[k] + {8'd0, step[k]};

    for (genvar b = 0; b < 4; b++) begin : g_bank
      if (k < 3) begin : g_picked
        assign picked[k][b] = sc_valid[k] && (bank[k] == 2'(b));
      end
      assign match[b][k] = live[k] && (bank[k] == 2'(b));
    end
  end

  for (genvar l = 0; l < 4; l++) begin : g_count
    assign count[l] = 3'(match[l][0]) + 3'(match[l][1]) + 3'(match[l][2]) + 3'(match[l][3]);
  end

  // CONFLICTS
  // Every particle after the first of its bank in a beat is one conflict.
  logic [3:1] repeat_bank;

  for (genvar k = 1; k < 4; k++) begin : g_repeat
    assign repeat_bank[k] = live[k] && (rank[k] != 2'd0);
  end

  assign conflict_inc = 2'(repeat_bank[1]) + 2'(repeat_bank[2]) + 2'(repeat_bank[3]);

  // INPUT REGISTER
  logic                  beat_valid;
  logic                  beat_set;
  logic                  beat_last;
  logic [3:0][2:0]       beat_count;
  logic [3:0][57:0]      beat_entry;    // address, t and particle

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_valid <= 1'b0;
      beat_count <= '0;
    end else begin
      beat_valid <= sc_beat;
      beat_count <= count;
    end
  end

  always_ff @(posedge clk) begin
    beat_set <= sc_set;
    beat_last <= sc_last;
    beat_entry <= {slot[3][9:2], step[3], sc_particle[3][47:0],
                   slot[2][9:2], step[2], sc_particle[2][47:0],
                   slot[1][9:2], step[1], sc_particle[1][47:0],
                   slot[0][9:2], step[0], sc_particle[0][47:0]};
  end

  assign beat_pending = beat_valid;
  assign last_push[0] = beat_valid && beat_last && !beat_set;
  assign last_push[1] = beat_valid && beat_last && beat_set;

  // QUEUES
  logic [3:0][1:0] nearly_full;
  logic [3:0]      full_now;       // a queue of the open set is nearly full

  for (genvar l = 0; l < 4; l++) begin : g_bank
    dogpf_bank_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .data_clk    (lane_clk[l]),
      .rst         (rst),
      .enter_set   (sc_set),
      .enter_match (match[l]),
      .enter_rank  (rank),
      .nearly_full (nearly_full[l]),
      .push_valid  (beat_valid),
      .push_set    (beat_set),
      .push_count  (beat_count[l]),
      .lane_entry  (beat_entry),
      .pop         (pop[l]),
      .head        (head[l])
    );
  end

  // HOLD
  // The hold looks only at the set of the scatter still open after this cycle. A scatter that
  // starts in this cycle has a free set with empty queues, which keep at least four entries
  // free after its first beat, so the late sc_set stays out of the hold.
  logic scatter_open;
  logic scatter_set;
  logic scatter_open_next;
  logic scatter_set_next;
  logic hold_next;

  assign scatter_open_next = (scatter_open || sc_start) && !(sc_beat && sc_last);
  assign scatter_set_next = sc_start ? sc_set : scatter_set;

  for (genvar l = 0; l < 4; l++) begin : g_hold
    assign full_now[l] = scatter_set ? nearly_full[l][1] : nearly_full[l][0];
  end

  assign hold_next = scatter_open_next && !sc_start && (full_now != 4'b0000);

  always_ff @(posedge clk) begin
    if (rst) begin
      scatter_open <= 1'b0;
      scatter_set <= 1'b0;
      sc_hold <= 1'b0;
    end else begin
      scatter_open <= scatter_open_next;
      scatter_set <= scatter_set_next;
      sc_hold <= hold_next;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(sc_beat && sc_hold));

endmodule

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
  output logic                   sc_hold_next,
  output logic [1:0]             conflict_inc,

  // QUEUE HEADS
  output logic [3:0][1:0]        pop,
  output logic [3:0][1:0][57:0]  head,
  output logic [1:0]             last_push,
  output logic                   beat_pending
);

  // CANDIDATE BANKS
  // A particle with n teeth may take any of its first min(n, 4) slots j0 + t, so its candidates
  // are a cyclic run of banks from the bank of j0.
  logic [3:0]      live;
  logic [3:0][1:0] span;            // candidate slots less one
  logic [3:0][3:0] start_bank;      // [lane] bank of j0, one-hot
  logic [3:0][3:0] candidate;       // [lane][bank]

  for (genvar k = 0; k < 4; k++) begin : g_candidate
    assign live[k] = sc_beat && sc_valid[k];
    assign span[k] = sc_particle[k][49:48];

    for (genvar b = 0; b < 4; b++) begin : g_bank
      assign start_bank[k][b] = sc_slot[k][1:0] == 2'(b);
      assign candidate[k][b] = 2'(2'(b) - sc_slot[k][1:0]) <= span[k];
    end
  end

  // BANK PICK
  // In lane order, each particle takes the first candidate bank, counted from the bank of j0,
  // that the lower lanes of the beat have picked least. The picks are kept as masks of banks
  // picked at least once, twice and three times, so that each lane adds only a few gates to
  // the chain. When every candidate has two picks the particle has one candidate only.
  logic [3:0][3:0] once;            // [lane] banks picked by lower lanes
  logic [3:0][3:0] twice;
  logic [3:0][3:0] thrice;
  logic [3:0][3:0] taken;           // [lane] picked bank, one-hot
  logic [3:0][1:0] rank;            // lower lanes of the beat in the same bank

  assign once[0] = 4'b0000;
  assign twice[0] = 4'b0000;
  assign thrice[0] = 4'b0000;

  for (genvar k = 0; k < 4; k++) begin : g_pick
    logic [3:0][3:0] earlier;       // [bank] banks after the bank of j0 and before this one
    logic [3:0]      unpicked;      // candidates with no pick
    logic [3:0]      single;        // candidates with at most one pick
    logic [3:0]      first_unpicked;
    logic [3:0]      first_single;

    for (genvar b = 0; b < 4; b++) begin : g_bank
      for (genvar c = 0; c < 4; c++) begin : g_earlier
        assign earlier[b][c] = 2'(2'(c) - sc_slot[k][1:0]) < 2'(2'(b) - sc_slot[k][1:0]);
      end

      assign first_unpicked[b] = unpicked[b] && ((unpicked & earlier[b]) == 4'b0000);
      assign first_single[b] = single[b] && ((single & earlier[b]) == 4'b0000);
    end

    assign unpicked = candidate[k] & ~once[k];
    assign single = candidate[k] & ~twice[k];

    assign taken[k] = (unpicked != 4'b0000) ? first_unpicked
                    : (single != 4'b0000) ? first_single
                    : start_bank[k];

    assign rank[k] = ((taken[k] & thrice[k]) != 4'b0000) ? 2'd3
                   : ((taken[k] & twice[k]) != 4'b0000) ? 2'd2
                   : ((taken[k] & once[k]) != 4'b0000) ? 2'd1
                   : 2'd0;

    if (k < 3) begin : g_next
      assign once[k+1] = sc_valid[k] ? (once[k] | taken[k]) : once[k];
      assign twice[k+1] = sc_valid[k] ? (twice[k] | (once[k] & taken[k])) : twice[k];
      assign thrice[k+1] = sc_valid[k] ? (thrice[k] | (twice[k] & taken[k])) : thrice[k];
    end
  end

  // PICK REGISTER
  // The pick is a chain through the four lanes, so it ends in a register, and the beat enters
  // the queues from there.
  logic                  pick_beat;
  logic                  pick_set;
  logic                  pick_last;
  logic [3:0]            pick_live;
  logic [3:0][3:0]       pick_taken;
  logic [3:0][1:0]       pick_rank;
  logic [3:0][9:0]       pick_first;     // j0
  logic [3:0][47:0]      pick_particle;

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_beat <= 1'b0;
      pick_live <= '0;
    end else begin
      pick_beat <= sc_beat;
      pick_live <= live;
    end
  end

  always_ff @(posedge clk) begin
    pick_set <= sc_set;
    pick_last <= sc_last;
    pick_taken <= taken;
    pick_rank <= rank;
    pick_first <= sc_slot;
    pick_particle <= {sc_particle[3][47:0], sc_particle[2][47:0], sc_particle[1][47:0], sc_particle[0][47:0]};
  end

  assign beat_pending = pick_beat;
  assign last_push[0] = pick_beat && pick_last && !pick_set;
  assign last_push[1] = pick_beat && pick_last && pick_set;

  // QUEUE ENTRIES
  // The slot is p = j0 + t, so the address is j0 div 4, one higher where the picked bank lies
  // below the bank of j0.
  logic [3:0][3:0]  match;          // [bank][lane]
  logic [3:0][57:0] entry;          // [lane] address, t and particle

  for (genvar k = 0; k < 4; k++) begin : g_entry
    logic [1:0] bank;
    logic [1:0] step;
    logic [7:0] address;

    assign bank = {pick_taken[k][3] || pick_taken[k][2], pick_taken[k][3] || pick_taken[k][1]};
    assign step = bank - pick_first[k][1:0];
    assign address = pick_first[k][9:2] + {7'd0, bank < pick_first[k][1:0]};
    assign entry[k] = {address, step, pick_particle[k]};

    for (genvar l = 0; l < 4; l++) begin : g_bank
      assign match[l][k] = pick_live[k] && pick_taken[k][l];
    end
  end

  // CONFLICTS
  // Every particle after the first of its bank in a beat is one conflict. The count is taken
  // from the pick register and so carries its own beat.
  logic [3:1] repeat_bank;

  for (genvar k = 1; k < 4; k++) begin : g_repeat
    assign repeat_bank[k] = pick_live[k] && (pick_rank[k] != 2'd0);
  end

  assign conflict_inc = 2'(repeat_bank[1]) + 2'(repeat_bank[2]) + 2'(repeat_bank[3]);

  // NEXT BEAT
  // The beat in the scatter register enters the queues in the next cycle, so the hold counts,
  // for every bank, the particles of that beat that may pick it.
  logic [3:0][2:0] ahead;           // [bank]

  for (genvar l = 0; l < 4; l++) begin : g_ahead
    assign ahead[l] = 3'(live[0] && candidate[0][l]) + 3'(live[1] && candidate[1][l])
                    + 3'(live[2] && candidate[2][l]) + 3'(live[3] && candidate[3][l]);
  end

  // QUEUES
  logic [3:0][1:0] nearly_full;
  logic [3:0]      full_now;        // a queue of the open set is nearly full

  for (genvar l = 0; l < 4; l++) begin : g_bank
    dogpf_bank_queue #(
      .DEPTH(QUEUE_DEPTH)
    ) u_queue (
      .clk         (clk),
      .data_clk    (lane_clk[l]),
      .rst         (rst),
      .enter_set   (pick_set),
      .enter_match (match[l]),
      .enter_rank  (pick_rank),
      .lane_entry  (entry),
      .ahead_count (ahead[l]),
      .nearly_full (nearly_full[l]),
      .pop         (pop[l]),
      .head        (head[l])
    );
  end

  // HOLD
  // The hold looks only at the set of the scatter still open after this cycle. A scatter that
  // starts in this cycle has a free set with empty queues, which keep at least four entries
  // free after its first two beats, so the late sc_set stays out of the hold. A tile's first
  // beat follows a bubble, so the pick register never holds a beat of the other set while the
  // hold counts.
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
  assign sc_hold_next = !rst && hold_next;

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

// Scatter pipeline control: freeze, bank-set wait, per-set W and u.
module dogpf_scatter_control (
  input  logic             clk,
  input  logic             core_clk,
  input  logic             rst,

  // PREFETCH QUEUE
  input  logic             head_valid,
  input  logic             head_first,
  input  logic             head_last,
  input  logic             head_parity,
  input  logic             scan_done,
  output logic             advance,
  output logic             advance_next,
  output logic             take,
  output logic             weight_load,

  // TILE CONSTANTS
  input  logic [25:0]      total_weight,
  input  logic [25:0]      comb_offset,
  output logic [25:0]      offset,
  output logic [9:0][25:0] divisor,
  output logic             slot_enable,

  // BACK END
  input  logic             sc_hold,
  input  logic             sc_hold_next,
  input  logic [1:0]       set_free,
  input  logic [1:0]       set_free_next,
  output logic             sc_start,
  output logic             sc_set,
  output logic [25:0]      sc_w,
  output logic             sc_beat,
  output logic             sc_last,
  output logic             tile_scattered
);

  // Stages: 0 head, 1 pairs, 2 merge, 3 running weight, 4 numerators, 5 to
  // 14 division steps, 15 slot.
  localparam int STAGES = 16;
  localparam int RUNNING = 3;
  localparam int OUT = STAGES - 1;

  logic [STAGES-1:0] valid;
  logic [STAGES-1:0] first;
  logic [STAGES-1:0] last;
  logic [STAGES-1:0] tag;

  // FREEZE
  // The whole pipeline holds while the back end asks for it, and while the
  // first beat of a tile waits for its bank set to be free. The first beat
  // and its set are copied into two registers of their own a cycle ahead, so
  // the stall sees only them, set_free and sc_hold, and none of the pipeline
  // tags that also drive the router.
  logic wait_armed;
  logic wait_set;
  logic wait_armed_next;
  logic wait_set_next;
  logic weight_load_next;
  logic take_open;

  assign wait_armed_next = advance ? valid[OUT-1] & first[OUT-1] : wait_armed;
  assign wait_set_next = (advance & valid[OUT-1]) ? tag[OUT-1] : wait_set;

  // advance enables about 7,000 registers, so it is a register itself, loaded
  // from the next values of sc_hold, set_free and the wait registers. The
  // weight load that follows it is formed the same way.
  assign advance_next = ~sc_hold_next & ~(wait_armed_next & ~set_free_next[wait_set_next]);
  assign weight_load_next = advance_next & (advance ? valid[0] & first[0] : valid[1] & first[1]);

  always_ff @(posedge clk) begin
    if (rst) begin
      wait_armed <= 1'b0;
      advance <= 1'b1;
      weight_load <= 1'b0;
    end else begin
      wait_armed <= wait_armed_next;
      advance <= advance_next;
      weight_load <= weight_load_next;
    end
    wait_set <= wait_set_next;
  end

  // The first beat of a tile enters only behind a bubble, because it loads
  // the running weights as it enters the merge, in the cycle in which the
  // beat ahead would add to them.
  assign take_open = head_valid & ~(head_first & (valid[0] | ~scan_done));
  assign take = advance & take_open;

  always_ff @(posedge clk) begin
    if (rst)
      valid <= '0;
    else if (advance)
      valid <= {valid[STAGES-2:0], take};
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      first <= {first[STAGES-2:0], head_first};
      last <= {last[STAGES-2:0], head_last};
      tag[OUT-1:0] <= {tag[OUT-2:0], head_parity};
      if (valid[OUT-1])
        tag[OUT] <= tag[OUT-1];
    end
  end

  // TILE CONSTANTS
  // W and u belong to the bank set, so the tail of one tile and the head of
  // the next can share the pipeline.
  logic [1:0][25:0] set_weight;
  logic [1:0][25:0] set_offset;
  logic [1:0]       set_zero;

  always_ff @(posedge core_clk) begin
    if (weight_load) begin
      set_weight[tag[1]] <= total_weight;
      set_offset[tag[1]] <= comb_offset;
      set_zero[tag[1]] <= total_weight == 26'd0;
    end
  end

  // u and W travel with the beat in registers of their own, because the
  // division steps of all lanes share them. u is taken as the beat enters the
  // merge, so a first beat gets it from comb_offset in the cycle of its own
  // weight load.
  always_ff @(posedge core_clk) begin
    if (advance) begin
      offset <= (valid[1] & first[1]) ? comb_offset : set_offset[tag[1]];
      divisor[0] <= set_weight[tag[RUNNING]];
      for (int step = 1; step < 10; step++)
        divisor[step] <= divisor[step - 1];
    end
  end
  assign slot_enable = valid[OUT-1] & ~set_zero[tag[OUT-1]];

  // BACK END
  assign sc_beat = valid[OUT] & advance;
  assign sc_start = sc_beat & first[OUT];
  assign sc_last = sc_beat & last[OUT];
  assign sc_set = tag[OUT];
  assign sc_w = set_weight[tag[OUT]];
  assign tile_scattered = sc_last;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) advance == (~sc_hold & ~(wait_armed & ~set_free[wait_set])));
  assert property (@(posedge clk) disable iff (rst) weight_load == (advance & valid[1] & first[1]));

endmodule

// Scatter datapath of one lane: comb numerators, two dividers and the slot.
module dogpf_scatter (
  input  logic             clk,
  input  logic             advance,

  // RUNNING WEIGHT
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [63:0]      staged_particle,    // the weight field is not carried
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic [25:0]      base_weight,
  input  logic [17:0]      below_weight,
  input  logic [17:0]      through_weight,
  input  logic [25:0]      offset,
  input  logic [9:0][25:0] divisor,
  input  logic             slot_enable,

  // SCATTER BEAT
  output logic             sc_valid,
  output logic [9:0]       sc_slot,
  output logic [63:0]      sc_particle
);

  localparam int STEPS = 10;

  // NUMERATORS
  // 1024*C - u - 1 in 37 bits, where -u - 1 is the complement of u. The sums
  // below and through the lane and u arrive a stage ahead of the base weight,
  // so their part is formed first and the last stage is a two-input add. The
  // low ten bits are those of the complement alone.
  logic [47:0] particle1;
  logic [47:0] particle2;
  logic [26:0] start_sum;
  logic [26:0] end_sum;
  logic [26:0] start_part;
  logic [26:0] end_part;
  logic [9:0]  offset_low;
  logic [26:0] start_upper;
  logic [26:0] end_upper;
  logic [36:0] start2;
  logic [36:0] end2;

  dogpf_carry_select u_start_part (
    .a        ({9'd0, below_weight}),
    .b        ({11'h7FF, ~offset[25:10]}),
    .carry_in (1'b0),
    .sum      (start_sum)
  );

  dogpf_carry_select u_end_part (
    .a        ({9'd0, through_weight}),
    .b        ({11'h7FF, ~offset[25:10]}),
    .carry_in (1'b0),
    .sum      (end_sum)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      start_part <= start_sum;
      end_part <= end_sum;
      offset_low <= ~offset[9:0];
    end
  end

  dogpf_carry_select u_start_numerator (
    .a        ({1'b0, base_weight}),
    .b        (start_part),
    .carry_in (1'b0),
    .sum      (start_upper)
  );

  dogpf_carry_select u_end_numerator (
    .a        ({1'b0, base_weight}),
    .b        (end_part),
    .carry_in (1'b0),
    .sum      (end_upper)
  );

  always_ff @(posedge clk) begin
    if (advance) begin
      particle1 <= staged_particle[47:0];
      particle2 <= particle1;
      start2 <= {start_upper, offset_low};
      end2 <= {end_upper, offset_low};
    end
  end

  // DIVIDERS
  logic [STEPS-1:0] start_quotient;
  logic [STEPS-1:0] end_quotient;
  logic             start_positive;
  logic             end_positive;

  dogpf_divider #(
    .STEPS (STEPS),
    .WIDTH (26)
  ) u_start (
    .clk       (clk),
    .advance   (advance),
    .numerator (start2),
    .divisor   (divisor),
    .quotient  (start_quotient),
    .positive  (start_positive)
  );

  dogpf_divider #(
    .STEPS (STEPS),
    .WIDTH (26)
  ) u_end (
    .clk       (clk),
    .advance   (advance),
    .numerator (end2),
    .divisor   (divisor),
    .quotient  (end_quotient),
    .positive  (end_positive)
  );

  // PARTICLE DELAY
  logic [STEPS-1:0][47:0] delay;

  always_ff @(posedge clk) begin
    if (advance)
      delay <= {delay[STEPS-2:0], particle2};
  end

  // SLOT
  // j0 = q0 + 1 and j1 = q1 + 1 for positive numerators, else 0. The particle
  // holds a tooth when j1 > j0, and then j0 is at most 1023.
  logic        holds_tooth;
  logic [10:0] teeth;      // j1 - j0 while the particle holds a tooth
  logic [1:0]  span;       // min(j1 - j0, 4) - 1

  assign holds_tooth = slot_enable & end_positive & (~start_positive | (end_quotient > start_quotient));
  assign teeth = start_positive ? {1'b0, end_quotient} - {1'b0, start_quotient} : {1'b0, end_quotient} + 11'd1;
  assign span = (teeth[10:2] != 9'd0) ? 2'd3 : teeth[1:0] - 2'd1;

  // The weight field of the beat carries the span to the router, because the
  // packer replaces the weight anyway.
  always_ff @(posedge clk) begin
    if (advance) begin
      sc_valid <= holds_tooth;
      sc_slot <= start_positive ? start_quotient + 10'd1 : 10'd0;
      sc_particle <= {14'd0, span, delay[STEPS-1]};
    end
  end

endmodule

// Pipelined restoring divider, one quotient bit a stage.
module dogpf_divider #(
  parameter int STEPS = 10,
  parameter int WIDTH = 26
) (
  input  logic                        clk,
  input  logic                        advance,
  input  logic [WIDTH+STEPS:0]        numerator,
  input  logic [STEPS-1:0][WIDTH-1:0] divisor,
  output logic [STEPS-1:0]            quotient,
  output logic                        positive
);

  // The numerator is below 2^STEPS times the divisor whenever its quotient is
  // used, so the partial remainder starts from its upper bits and stays
  // below the divisor.
  logic [STEPS-2:0][WIDTH-1:0] remainder;
  logic [STEPS-1:0][STEPS-1:0] digits;
  logic [STEPS-1:0]            negative;

  localparam int HALF = (WIDTH + 1) / 2;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [WIDTH-1:0] remainder_in;
    logic [STEPS-1:0] digits_in;
    logic             negative_in;
    logic [WIDTH:0]   trial;
    logic [WIDTH+1:0] difference;
    logic             fits;

    if (step == 0) begin : g_load
      assign remainder_in = numerator[WIDTH+STEPS-1:STEPS];
      assign digits_in = numerator[STEPS-1:0];
      assign negative_in = numerator[WIDTH+STEPS];
    end else begin : g_chain
      assign remainder_in = remainder[step-1];
      assign digits_in = digits[step-1];
      assign negative_in = negative[step-1];
    end

    // The trial subtraction is a carry select at half the width, since it
    // decides the whole step.
    logic [HALF:0]          low;
    logic [WIDTH+1-HALF:0]  high;
    logic [WIDTH+1-HALF:0]  high_borrow;

    assign trial = {remainder_in, digits_in[STEPS-1]};
    assign low = {1'b0, trial[HALF-1:0]} - {1'b0, divisor[step][HALF-1:0]};
    assign high = {1'b0, trial[WIDTH:HALF]} - {2'b00, divisor[step][WIDTH-1:HALF]};
    assign high_borrow = {1'b0, trial[WIDTH:HALF]} - {2'b00, divisor[step][WIDTH-1:HALF]} - 1'b1;
    assign difference = {low[HALF] ? high_borrow : high, low[HALF-1:0]};
    assign fits = ~difference[WIDTH+1];

    always_ff @(posedge clk) begin
      if (advance) begin
        digits[step] <= {digits_in[STEPS-2:0], fits};
        negative[step] <= negative_in;
      end
    end

    // The last step leaves no remainder.
    if (step < STEPS - 1) begin : g_remainder
      always_ff @(posedge clk) begin
        if (advance)
          remainder[step] <= fits ? difference[WIDTH-1:0] : trial[WIDTH-1:0];
      end
    end
  end

  assign quotient = digits[STEPS-1];
  assign positive = ~negative[STEPS-1];

endmodule

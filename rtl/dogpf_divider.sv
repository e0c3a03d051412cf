// Pipelined non-restoring divider, one quotient bit a stage.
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
  // within one divisor of zero.
  logic [STEPS-2:0][WIDTH-1:0] remainder;
  logic [STEPS-1:0][STEPS-1:0] digits;
  logic [STEPS-1:0]            negative;

  for (genvar step = 0; step < STEPS; step++) begin : g_step
    logic [WIDTH-1:0] remainder_in;
    logic [STEPS-1:0] digits_in;
    logic             negative_in;
    logic             subtract;
    logic [WIDTH:0]   trial;
    logic [WIDTH:0]   operand;
    logic [WIDTH:0]   sum;
    logic             fits;

    if (step == 0) begin : g_load
      assign remainder_in = numerator[WIDTH+STEPS-1:STEPS];
      assign digits_in = numerator[STEPS-1:0];
      assign negative_in = numerator[WIDTH+STEPS];
      assign subtract = 1'b1;
    end else begin : g_chain
      assign remainder_in = remainder[step-1];
      assign digits_in = digits[step-1];
      assign negative_in = negative[step-1];
      assign subtract = digits[step-1][0];
    end

    // A negative remainder is kept as it is and the divisor is added back in
    // the next step, so the step is one add with no select after it. The
    // remainder lies in [-D, D), so its sign is bit WIDTH of the sum and the
    // register keeps only the bits below it. The quotient bit is the sign,
    // exactly as in a restoring divider.
    assign trial = {remainder_in, digits_in[STEPS-1]};
    assign operand = {1'b0, divisor[step]} ^ {(WIDTH + 1){subtract}};

    dogpf_carry_select #(
      .WIDTH (WIDTH + 1),
      .BLOCK (7)
    ) u_add (
      .a        (trial),
      .b        (operand),
      .carry_in (subtract),
      .sum      (sum)
    );

    assign fits = ~sum[WIDTH];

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
          remainder[step] <= sum[WIDTH-1:0];
      end
    end
  end

  assign quotient = digits[STEPS-1];
  assign positive = ~negative[STEPS-1];

endmodule

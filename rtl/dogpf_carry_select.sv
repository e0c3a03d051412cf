// Adder of blocks whose sums with and without a carry in are selected by the carry below them.
module dogpf_carry_select #(
  parameter int WIDTH = 27,
  parameter int BLOCK = 7
) (
  input  logic [WIDTH-1:0] a,
  input  logic [WIDTH-1:0] b,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum
);

  // Logic mapping turns a plain wide sum into a carry chain of about one gate
  // a bit. The two sums of every block are different functions, so the blocks
  // stay apart and only the block carries are chained.
  localparam int BLOCKS = (WIDTH + BLOCK - 1) / BLOCK;

  logic [BLOCKS-1:0] carry;

  assign carry[0] = carry_in;

  for (genvar block = 0; block < BLOCKS; block++) begin : g_block
    localparam int LOW = block * BLOCK;
    localparam int SIZE = (LOW + BLOCK > WIDTH) ? WIDTH - LOW : BLOCK;

    logic [SIZE:0] chosen;

    if (block == 0) begin : g_first
      assign chosen = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + (SIZE + 1)'(carry_in);
    end else begin : g_rest
      logic [SIZE:0] plain;
      logic [SIZE:0] plus;

      assign plain = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]};
      assign plus = {1'b0, a[LOW +: SIZE]} + {1'b0, b[LOW +: SIZE]} + (SIZE + 1)'(1);
      assign chosen = carry[block] ? plus : plain;
    end

    assign sum[LOW +: SIZE] = chosen[SIZE-1:0];

    if (block < BLOCKS - 1) begin : g_carry
      assign carry[block + 1] = chosen[SIZE];
    end
  end

endmodule

// Likelihood lookup and saturating weight update for one lane.
module dogpf_weight #(
  parameter int CELLS = 64
) (
  input  logic                   clk,
  input  logic [CELLS-1:0][15:0] likelihood,
  input  logic [11:0]            x_in,
  input  logic [11:0]            y_in,
  input  logic [11:0]            vx_in,
  input  logic [11:0]            vy_in,
  input  logic [15:0]            w_in,
  input  logic                   in_tile_in,
  output logic [63:0]            particle,
  output logic                   in_tile
);

  localparam int COLS = (CELLS > 64) ? 16 : 8;
  localparam int ROWS = CELLS / COLS;
  localparam int XB = $clog2(COLS);
  localparam int YB = $clog2(ROWS);
  localparam int CB = $clog2(CELLS);

  // LOOKUP
  logic [CB-1:0] lookup_cell;
  logic [47:0]   fields3;
  logic [15:0]   w3;
  logic [15:0]   likelihood3;
  logic          inside3;

  assign lookup_cell = {y_in[8 +: YB], x_in[8 +: XB]};

  always_ff @(posedge clk) begin
    fields3 <= {vy_in, vx_in, y_in, x_in};
    w3 <= w_in;
    likelihood3 <= likelihood[lookup_cell];
    inside3 <= in_tile_in;
  end

  // PARTIAL PRODUCTS
  // Four 16 x 4 products, one for each nibble of the likelihood, summed with
  // the saturation in the next stage.
  logic [47:0]      fields4;
  logic [3:0][19:0] partial;
  logic             inside4;

  always_ff @(posedge clk) begin
    fields4 <= fields3;
    for (int nibble = 0; nibble < 4; nibble++)
      partial[nibble] <= w3 * likelihood3[4 * nibble +: 4];
    inside4 <= inside3;
  end

  // SATURATE
  logic [19:0] scaled;
  logic [15:0] w_new;

  assign scaled = 20'((32'(partial[0]) + {8'd0, partial[1], 4'd0} + {4'd0, partial[2], 8'd0} + {partial[3], 12'd0}) >> 12);
  assign w_new = (scaled[19:16] != 4'd0) ? 16'hFFFF : scaled[15:0];

  always_ff @(posedge clk) begin
    particle <= {inside4 ? w_new : 16'd0, fields4};
    in_tile <= inside4;
  end

endmodule

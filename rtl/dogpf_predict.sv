// Constant-velocity motion with xorshift process noise for one lane.
module dogpf_predict #(
  parameter int          CELLS = 64,
  parameter logic [31:0] SALT  = 32'h9E3779B9
) (
  input  logic        clk,
  input  logic        rst,

  // CONFIGURATION
  input  logic [7:0]  dt,
  input  logic [2:0]  pos_shift,
  input  logic [2:0]  vel_shift,
  input  logic        noise_en,
  input  logic [31:0] seed,
  input  logic        seed_load,

  // PARTICLE IN
  input  logic [63:0] particle,
  input  logic        step,

  // PARTICLE OUT
  output logic [11:0] x_out,
  output logic [11:0] y_out,
  output logic [11:0] vx_out,
  output logic [11:0] vy_out,
  output logic [15:0] w_out,
  output logic        in_tile
);

  localparam int COLS = (CELLS > 64) ? 16 : 8;
  localparam int ROWS = CELLS / COLS;
  localparam int XB = $clog2(COLS);
  localparam int YB = $clog2(ROWS);
  localparam logic [31:0] RESET_STATE = (32'd1 ^ SALT) | 32'd1;

  function automatic logic signed [7:0] scale(input logic [7:0] raw, input logic [2:0] shift,
                                              input logic enable);
    logic signed [7:0] value;
    value = $signed(raw) >>> shift;
    scale = enable ? value : 8'sd0;
  endfunction

  function automatic logic [11:0] saturate(input logic [11:0] velocity, input logic signed [7:0] noise);
    logic [12:0] sum;
    sum = {velocity[11], velocity} + {{5{noise[7]}}, noise};
    if (sum[12] != sum[11])
      saturate = sum[12] ? 12'h800 : 12'h7FF;
    else
      saturate = sum[11:0];
  endfunction

  // NOISE GENERATOR
  logic [31:0] noise_state;
  logic [31:0] noise_next;

  dogpf_xorshift u_step (
    .state (noise_state),
    .next  (noise_next)
  );

  always_ff @(posedge clk) begin
    if (rst)
      noise_state <= RESET_STATE;
    else if (seed_load)
      noise_state <= (seed ^ SALT) | 32'd1;
    else if (step)
      noise_state <= noise_next;
  end

  // DRIFT AND NOISE
  // dt is copied next to the multipliers, since the register file sits at the
  // far edge of the block. Software changes PREDICT only while idle.
  logic [7:0]         dt_copy;
  logic signed [16:0] product_low_x;
  logic signed [16:0] product_high_x;
  logic signed [16:0] product_low_y;
  logic signed [16:0] product_high_y;
  logic [11:0]        x1;
  logic [11:0]        y1;
  logic [11:0]        vx1;
  logic [11:0]        vy1;
  logic [15:0]        w1;
  logic signed [7:0]  nx1;
  logic signed [7:0]  ny1;
  logic signed [7:0]  nvx1;
  logic signed [7:0]  nvy1;

  always_ff @(posedge clk) begin
    dt_copy <= dt;
  end

  // The product vx * dt is split at the nibble of dt and summed in the next
  // stage.
  always_ff @(posedge clk) begin
    x1 <= particle[11:0];
    y1 <= particle[23:12];
    vx1 <= particle[35:24];
    vy1 <= particle[47:36];
    w1 <= particle[63:48];
    product_low_x <= $signed(particle[35:24]) * $signed({1'b0, dt_copy[3:0]});
    product_high_x <= $signed(particle[35:24]) * $signed({1'b0, dt_copy[7:4]});
    product_low_y <= $signed(particle[47:36]) * $signed({1'b0, dt_copy[3:0]});
    product_high_y <= $signed(particle[47:36]) * $signed({1'b0, dt_copy[7:4]});
    nx1 <= scale(noise_next[7:0], pos_shift, noise_en);
    ny1 <= scale(noise_next[15:8], pos_shift, noise_en);
    nvx1 <= scale(noise_next[23:16], vel_shift, noise_en);
    nvy1 <= scale(noise_next[31:24], vel_shift, noise_en);
  end

  // NEW STATE
  // Position and noise are scaled by 128 and added to the product, so the
  // floor of the drift is taken once on the whole sum.
  logic signed [21:0] x_scaled;
  logic signed [21:0] y_scaled;
  logic signed [14:0] x_new;
  logic signed [14:0] y_new;
  logic               x_inside;
  logic               y_inside;

  assign x_scaled = $signed({3'b000, x1, 7'd0}) + $signed({{7{nx1[7]}}, nx1, 7'd0})
                  + 22'(product_low_x) + $signed({product_high_x, 4'd0});
  assign y_scaled = $signed({3'b000, y1, 7'd0}) + $signed({{7{ny1[7]}}, ny1, 7'd0})
                  + 22'(product_low_y) + $signed({product_high_y, 4'd0});
  assign x_new = 15'(x_scaled >>> 7);
  assign y_new = 15'(y_scaled >>> 7);
  assign x_inside = x_new[14:8 + XB] == '0;
  assign y_inside = y_new[14:8 + YB] == '0;

  always_ff @(posedge clk) begin
    x_out <= x_new[11:0];
    y_out <= y_new[11:0];
    vx_out <= saturate(vx1, nvx1);
    vy_out <= saturate(vy1, nvy1);
    w_out <= w1;
    in_tile <= x_inside & y_inside;
  end

endmodule

// Clock gates and RAM shells for the shift simulation of the stitched netlist.

// CLOCK GATES
// The cell models written from the Liberty leave out the integrated clock gate, whose function is
// a state table. The enable latch is transparent while CLK is low.
`define DOGPF_ICG(NAME) \
module NAME (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`DOGPF_ICG(ICGx1_ASAP7_75t_L)
`DOGPF_ICG(ICGx1_ASAP7_75t_R)
`DOGPF_ICG(ICGx1_ASAP7_75t_SL)
`DOGPF_ICG(ICGx2_ASAP7_75t_L)
`DOGPF_ICG(ICGx2_ASAP7_75t_R)
`DOGPF_ICG(ICGx2_ASAP7_75t_SL)

// RAMS
// Shifting never reads a RAM, so the shells only hold their outputs low.
module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0]   addr_in,
  input  logic         we_in,
  input  logic [127:0] wd_in,
  input  logic         clk,
  input  logic         ce_in
);
  assign rd_out = '0;
endmodule

module fakeram_256x64 (
  output logic [63:0] rd_out,
  input  logic [7:0]  addr_in,
  input  logic        we_in,
  input  logic [63:0] wd_in,
  input  logic        clk,
  input  logic        ce_in
);
  assign rd_out = '0;
endmodule

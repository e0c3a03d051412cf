// Clock gates for the memory BIST simulation of the laid-out netlist.

// CLOCK GATES
// The cell models written from the Liberty leave out the integrated clock gate, whose function is
// a state table. The enable latch is transparent while CLK is low.
`define DOGPF_MBIST_ICG(NAME) \
module NAME (input logic CLK, input logic ENA, input logic SE, output logic GCLK); \
  logic enable; \
  always_latch if (!CLK) enable = ENA | SE; \
  assign GCLK = CLK & enable; \
endmodule

`DOGPF_MBIST_ICG(ICGx1_ASAP7_75t_L)
`DOGPF_MBIST_ICG(ICGx1_ASAP7_75t_R)
`DOGPF_MBIST_ICG(ICGx1_ASAP7_75t_SL)
`DOGPF_MBIST_ICG(ICGx2_ASAP7_75t_L)
`DOGPF_MBIST_ICG(ICGx2_ASAP7_75t_R)
`DOGPF_MBIST_ICG(ICGx2_ASAP7_75t_SL)

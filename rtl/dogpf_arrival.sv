// Arrival buffer datapath of one lane: pairing, write buffer, port and prefetch queue.
module dogpf_arrival (
  input  logic         clk,
  input  logic         rst,

  // PAIRING
  input  logic [63:0]  particle,
  input  logic         pair_load,
  input  logic         buffer_load,

  // MACRO PORT
  input  logic         port_ce_next,
  input  logic         port_we_next,
  input  logic [7:0]   port_addr_next,
  output logic         arr_ce,
  output logic         arr_we,
  output logic [7:0]   arr_addr,
  output logic [127:0] arr_wdata,
  input  logic [127:0] arr_rdata,

  // PREFETCH QUEUE
  input  logic [2:0]   queue_load,
  input  logic         queue_shift,
  input  logic         head_half,
  input  logic         take,
  input  logic         advance,
  output logic [63:0]  head_particle,
  output logic [63:0]  staged_particle
);

  // WRITE BUFFER
  logic [63:0]  pair;
  logic [127:0] buffer;

  always_ff @(posedge clk) begin
    if (pair_load)
      pair <= particle;
    if (buffer_load)
      buffer <= {particle, pair};
  end

  assign arr_wdata = buffer;

  // PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      arr_ce <= 1'b0;
      arr_we <= 1'b0;
    end else begin
      arr_ce <= port_ce_next;
      arr_we <= port_we_next;
    end
    arr_addr <= port_addr_next;
  end

  // QUEUE
  // Entries move down as the head leaves, so the head is always entry 0 and
  // reaches the merge through the half select alone.
  logic [2:0][127:0] entry;

  for (genvar slot = 0; slot < 3; slot++) begin : g_entry
    always_ff @(posedge clk) begin
      if (queue_load[slot])
        entry[slot] <= arr_rdata;
      else if (queue_shift)
        entry[slot] <= entry[(slot + 1) % 3];
    end
  end

  assign head_particle = head_half ? entry[0][127:64] : entry[0][63:0];

  // The taken beat waits two stages for the merge, then stands beside the
  // running weights.
  logic [63:0] taken_particle;
  logic [63:0] paired_particle;

  always_ff @(posedge clk) begin
    if (take)
      taken_particle <= head_particle;
    if (advance) begin
      paired_particle <= taken_particle;
      staged_particle <= paired_particle;
    end
  end

endmodule

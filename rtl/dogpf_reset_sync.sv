// Reset synchronizer of the clk domain with a test-mode bypass.
module dogpf_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic test_mode,
  output logic rst
);

  logic [1:0] stage;

  // Both stages are plain flops without a reset, so the internal reset asserts and releases only at
  // clk edges and never moves an output between them.
  always_ff @(posedge clk) begin
    stage <= {stage[0], rst_n};
  end

  // Scan capture must control the reset from the pin, so the bypass sits after the stages.
  assign rst = test_mode ? !rst_n : !stage[1];

endmodule

// Four-state check that no control output of dogpf is unknown after reset.
`timescale 1ns/1ps
module xcheck_tb;

  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         in_valid = 1'b0;
  logic [255:0] in_data = '0;
  logic         in_ready;
  logic         rs_valid;
  logic [255:0] rs_data;
  logic         rs_ready = 1'b0;
  logic         oc_valid;
  logic [63:0]  oc_data;
  logic         oc_ready = 1'b0;
  logic         ahb_hsel = 1'b0;
  logic [11:0]  ahb_haddr = '0;
  logic [1:0]   ahb_htrans = 2'b00;
  logic         ahb_hwrite = 1'b0;
  logic [2:0]   ahb_hsize = 3'b010;
  logic [31:0]  ahb_hwdata = '0;
  logic         ahb_hready = 1'b1;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tck = 1'b0;
  logic         tap_tms = 1'b1;
  logic         tap_tdi = 1'b0;
  logic         tap_trst_n = 1'b1;
  logic         tap_tdo;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  dogpf dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (in_ready),
    .rs_valid      (rs_valid),
    .rs_data       (rs_data),
    .rs_ready      (rs_ready),
    .oc_valid      (oc_valid),
    .oc_data       (oc_data),
    .oc_ready      (oc_ready),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (ahb_hresp),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #0.469 clk = ~clk;

  initial begin
    #3.1;
    forever #10 tap_tck = ~tap_tck;
  end

  // CHECK
  // Every functional enable stays idle through reset (DR8), so a register
  // behind a clock gate only gets its reset if the gate is forced open.
  integer unknown = 0;
  integer checked = 0;
  bit judging = 1'b0;

  always @(negedge clk) begin
    if (judging) begin
      checked = checked + 1;
      if ((^{in_ready, rs_valid, oc_valid, ahb_hreadyout, ahb_hresp, tap_tdo}) === 1'bx) begin
        unknown = unknown + 1;
        if (unknown <= 5)
          $display("unknown control output at %0t: in_ready %b rs_valid %b oc_valid %b hreadyout %b hresp %b tdo %b",
                   $time, in_ready, rs_valid, oc_valid, ahb_hreadyout, ahb_hresp, tap_tdo);
      end
    end
  end

  // RESETS
  // Both resets are held for their minimum lengths. tap_trst_n falls after time 0 so that the TAP's
  // asynchronous reset sees an edge, and the test mode is known before the synchronizer's first edge.
  initial begin
    #0.1;
    tap_trst_n = 1'b0;
    #20;
    tap_trst_n = 1'b1;
  end

  initial begin
    repeat (3) @(posedge clk);
    @(negedge clk);
    rst_n = 1'b1;
    repeat (3) @(posedge clk);
    judging = 1'b1;
    repeat (300) @(posedge clk);
    if (unknown == 0 && checked > 0)
      $display("XCHECK PASS: %0d cycles after reset without an unknown control output", checked);
    else
      $display("XCHECK FAIL: %0d of %0d cycles with an unknown control output", unknown, checked);
    $finish;
  end

endmodule

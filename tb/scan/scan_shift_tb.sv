// Shifts a pseudo-random stream through every scan chain of the stitched netlist.
module scan_shift_tb;

  localparam int CHAINS = 16;
  localparam int TAIL = 256;            // cycles compared beyond the longest chain
  localparam logic [3:0] IR_SCAN_MODE = 4'h4;

  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;
  logic        tap_tck = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b0;
  logic        tap_tdo;

  dogpf u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_data       ('0),
    .in_ready      (),
    .rs_valid      (),
    .rs_data       (),
    .rs_ready      (1'b0),
    .oc_valid      (),
    .oc_data       (),
    .oc_ready      (1'b0),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (),
    .ahb_hresp     (),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // CLOCK
  // Shift runs at 100 MHz.
  always #5ns clk = !clk;

  // CHAIN DEFINITION
  int length [CHAINS];
  int inversion [CHAINS];
  bit defined [CHAINS];

  task automatic read_chains(string path);
    int file;
    string line;
    int chain;
    int flops;
    int lockups;
    int parity;
    string scan_in_port;
    string scan_out_port;
    file = $fopen(path, "r");
    if (file == 0) $fatal(1, "cannot open the chain definition %s", path);
    while ($fgets(line, file) > 0) begin
      if (line.substr(0, 5) != "chain ") continue;
      if ($sscanf(line, "chain %d in %s out %s length %d lockups %d inversion %d",
                  chain, scan_in_port, scan_out_port, flops, lockups, parity) != 6) begin
        $fatal(1, "unparsed line in %s: %s", path, line);
      end
      if (chain < 0 || chain >= CHAINS || defined[chain]) $fatal(1, "bad chain index %0d in %s", chain, path);
      length[chain] = flops;
      inversion[chain] = parity;
      defined[chain] = 1'b1;
    end
    $fclose(file);
  endtask

  // TAP
  task automatic tap_step(bit tms, bit tdi);
    tap_tms = tms;
    tap_tdi = tdi;
    #10ns tap_tck = 1'b1;
    #10ns tap_tck = 1'b0;
  endtask

  task automatic load_instruction(logic [3:0] instruction);
    tap_step(1'b0, 1'b0);                 // Run-Test/Idle
    tap_step(1'b1, 1'b0);                 // Select-DR-Scan
    tap_step(1'b1, 1'b0);                 // Select-IR-Scan
    tap_step(1'b0, 1'b0);                 // Capture-IR
    tap_step(1'b0, 1'b0);                 // Shift-IR
    for (int bit_index = 0; bit_index < 4; bit_index++) begin
      tap_step(bit_index == 3, instruction[bit_index]);
    end
    tap_step(1'b1, 1'b0);                 // Update-IR
    tap_step(1'b0, 1'b0);                 // Run-Test/Idle
  endtask

  // SHIFT
  bit stream [CHAINS][$];
  int errors [CHAINS];
  int compared [CHAINS];

  initial begin
    string path;
    int cycles;
    int longest;
    int failed;
    logic [31:0] state;

    if (!$value$plusargs("chains=%s", path)) $fatal(1, "no +chains=FILE");
    read_chains(path);
    failed = 0;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!defined[chain]) begin
        $display("FAIL  chain %0d: not in %s", chain, path);
        failed++;
      end
      if (length[chain] > longest) longest = length[chain];
    end
    cycles = longest + TAIL;

    // xorshift32, one seed a chain
    for (int chain = 0; chain < CHAINS; chain++) begin
      state = 32'h9E37_79B9 ^ (chain * 32'h0101_0101 + 1);
      for (int cycle = 0; cycle < cycles; cycle++) begin
        state ^= state << 13;
        state ^= state >> 17;
        state ^= state << 5;
        stream[chain].push_back(state[0]);
      end
    end

    // Test mode from the TAP's SCAN_MODE instruction
    #40ns tap_trst_n = 1'b1;
    tap_step(1'b1, 1'b0);
    load_instruction(IR_SCAN_MODE);

    // The test-mode net is the output of the case-analysis buffer after the TAP.
    if (u_dut.test_mode !== 1'b1) begin
      $display("FAIL  test mode: %b after SCAN_MODE", u_dut.test_mode);
      failed++;
    end

    // Bit k enters before clock edge k + 1 and is seen at scan_out after edge k + length.
    scan_en = 1'b1;
    @(negedge clk);
    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) scan_in[chain] = stream[chain][cycle];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int entered;
        entered = cycle + 1 - length[chain];
        if (!defined[chain] || entered < 0) continue;
        compared[chain]++;
        if (scan_out[chain] !== (stream[chain][entered] ^ inversion[chain][0])) begin
          if (errors[chain] == 0) begin
            $display("chain %0d: first mismatch after %0d edges, scan_out %b, expected %b",
                     chain, cycle + 1, scan_out[chain], stream[chain][entered] ^ inversion[chain][0]);
          end
          errors[chain]++;
        end
      end
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (!defined[chain]) continue;
      if (errors[chain] != 0 || compared[chain] < TAIL) begin
        $display("FAIL  chain %0d: length %0d, inversion %0d, %0d of %0d bits wrong",
                 chain, length[chain], inversion[chain], errors[chain], compared[chain]);
        failed++;
      end else begin
        $display("PASS  chain %0d: length %0d, inversion %0d, %0d bits", chain, length[chain],
                 inversion[chain], compared[chain]);
      end
    end
    if (failed != 0) begin
      $display("SCAN SHIFT FAILED: %0d chains", failed);
      $fatal(1);
    end
    $display("SCAN SHIFT PASSED");
    $finish;
  end

endmodule

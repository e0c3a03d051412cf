// Runs the memory BIST of the laid-out netlist from the TAP and reads its result back through the TAP.
module mbist_tap_tb;

  localparam realtime CLK_PERIOD = 938ps;
  localparam realtime TCK_PERIOD = 20ns;
  localparam realtime TCK_PHASE = 7.3ns;    // keeps tck edges off the clk grid
  localparam realtime WATCHDOG = 200us;
  localparam int RESET_CYCLES = 3;          // shortest rst_n pulse
  localparam int CYCLE_LIMIT = 20000;
  localparam int POLL_LIMIT = 3 * CYCLE_LIMIT;
  localparam int MACROS = 12;

  localparam logic [31:0] IDCODE = 32'h1D0C_F0A5;
  localparam logic [3:0] IR_CAPTURE = 4'b0001;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h5;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h6;

  // MBIST_STATUS FIELDS
  localparam int STATUS_BITS = 15;
  localparam int STATUS_DONE = 12;
  localparam int STATUS_BUSY = 13;
  localparam int STATUS_REFUSED = 14;

  // DUT PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b1;
  logic        tap_tck = 1'b0;
  logic        tap_tms = 1'b1;
  logic        tap_tdi = 1'b0;
  logic        tap_trst_n = 1'b1;
  logic        tap_tdo;
  logic        in_ready;
  logic        ahb_hreadyout;
  logic [15:0] scan_out;

  dogpf u_dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .in_valid      (1'b0),
    .in_data       ('0),
    .in_ready      (in_ready),
    .rs_valid      (),
    .rs_data       (),
    .rs_ready      (1'b1),
    .oc_valid      (),
    .oc_data       (),
    .oc_ready      (1'b1),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'b010),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hrdata    (),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hresp     (),
    .tap_tck       (tap_tck),
    .tap_tms       (tap_tms),
    .tap_tdi       (tap_tdi),
    .tap_trst_n    (tap_trst_n),
    .tap_tdo       (tap_tdo),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // CLOCKS
  always #(CLK_PERIOD / 2) clk = !clk;

  initial begin
    #(TCK_PHASE);
    forever #(TCK_PERIOD / 2) tap_tck = !tap_tck;
  end

  longint cycle = 0;

  always @(posedge clk) cycle <= cycle + 1;

  // RESULTS
  int failures = 0;

  function automatic void check(bit good, string message);
    if (good) begin
      $display("PASS %s", message);
    end else begin
      $display("FAIL %s", message);
      failures++;
    end
  endfunction

  task automatic finish_bench();
    if (failures == 0) begin
      $display("MBIST TAP PASSED");
      $finish;
    end else begin
      $display("MBIST TAP FAILED: %0d checks", failures);
      $fatal(1);
    end
  endtask

  initial begin
    #(WATCHDOG);
    $display("FAIL watchdog at %0t, cycle %0d", $realtime, cycle);
    failures++;
    finish_bench();
  end

  // MACROS
  // Fail bit order of MBIST_STATUS.
  function automatic string macro_name(int index);
    case (index)
      0:       return "u_ram_a0";
      1:       return "u_ram_a1";
      2:       return "u_ram_a2";
      3:       return "u_ram_a3";
      default: return $sformatf("u_ram_s%0d_%0d", (index - 4) / 2, (index - 4) % 2);
    endcase
  endfunction

  function automatic int macro_width(int index);
    return index < 4 ? 128 : 64;
  endfunction

  // TAP
  // TMS and TDI change at the falling edge of tck, and TDO is sampled at the rising edge.
  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  task automatic tap_move(bit tms);
    bit tdo;
    tap_clock(tms, 1'b0, tdo);
  endtask

  // Both scans start and end in Run-Test/Idle.
  task automatic tap_ir(input logic [3:0] code, output logic [3:0] captured);
    bit tdo;
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < 4; index++) begin
      tap_clock(index == 3, code[index], tdo);
      captured[index] = tdo;
    end
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  longint capture_cycle;
  longint update_cycle;

  task automatic tap_dr(input logic [31:0] data, input int length, output logic [31:0] captured);
    bit tdo;
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    capture_cycle = cycle;
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tap_move(1'b1);
    update_cycle = cycle;
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== IR_CAPTURE) begin
      $display("FAIL IR capture %b while loading %h", captured, code);
      failures++;
    end
  endtask

  task automatic read_status(output logic [STATUS_BITS-1:0] status);
    logic [31:0] captured;
    tap_dr('0, STATUS_BITS, captured);
    status = captured[STATUS_BITS-1:0];
  endtask

  // PLANTED FAULT
  string fault_macro = "";
  int fault_index = -1;

  task automatic plant_fault();
    int address = 'h11;
    int bit_index = 3;
    int value = 1;
    if (!$value$plusargs("fault=%s", fault_macro))
      return;
    void'($value$plusargs("fault_address=%h", address));
    void'($value$plusargs("fault_bit=%d", bit_index));
    void'($value$plusargs("fault_value=%d", value));
    for (int index = 0; index < MACROS; index++)
      if (macro_name(index) == fault_macro)
        fault_index = index;
    if (fault_index < 0 || address > 255 || bit_index >= macro_width(fault_index))
      $fatal(1, "no macro %s with word %0h and bit %0d", fault_macro, address, bit_index);
    dogpf_tb_pkg::fault_macro = fault_macro;
    dogpf_tb_pkg::fault_address = address;
    dogpf_tb_pkg::fault_bit = bit_index;
    dogpf_tb_pkg::fault_value = value[0];
    dogpf_tb_pkg::fault_on = 1'b1;
    $display("Planted stuck-at-%0d in %s, word %02h, bit %0d", value, fault_macro, address, bit_index);
  endtask

  // RUN
  initial begin
    logic [31:0] captured;
    logic [STATUS_BITS-1:0] status;
    longint started;
    longint elapsed;
    int polls;

    plant_fault();

    // Resets of both domains at their shortest
    // rst_n falls an eighth of a period after a falling clk edge, so it never meets a clock edge.
    repeat (4) @(negedge clk);
    fork
      begin
        #(CLK_PERIOD / 8);
        rst_n = 1'b0;
        repeat (RESET_CYCLES) @(negedge clk);
        #(CLK_PERIOD / 8);
        rst_n = 1'b1;
      end
      begin
        tap_trst_n = 1'b0;
        #(TCK_PERIOD);
        tap_trst_n = 1'b1;
      end
    join
    repeat (4) @(posedge clk);
    check(in_ready === 1'b1 && ahb_hreadyout === 1'b1, "clk domain out of reset");

    // IDCODE after Test-Logic-Reset
    tap_move(1'b0);
    tap_dr('1, 32, captured);
    check(captured === IDCODE, $sformatf("IDCODE %08h", captured));

    tap_instruction(IR_MBIST_STATUS);
    read_status(status);
    check(status === '0, $sformatf("MBIST_STATUS %04h before the run", status));

    // Start at Update-DR
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(32'h1, 1, captured);
    started = update_cycle;
    check(captured[0] === 1'b0, "MBIST_CTRL capture 0");

    // Poll until done
    tap_instruction(IR_MBIST_STATUS);
    polls = 0;
    do begin
      read_status(status);
      polls++;
      elapsed = capture_cycle - started;
    end while (status[STATUS_DONE] !== 1'b1 && elapsed < POLL_LIMIT);
    $display("MBIST_STATUS %04h after %0d polls, captured %0d clk cycles after Update-DR", status, polls,
             elapsed);
    $display("FIGURE mbist_tap_cycles %0d", elapsed);

    check(status[STATUS_DONE] === 1'b1, "done");
    check(status[STATUS_BUSY] === 1'b0 && status[STATUS_REFUSED] === 1'b0, "busy and refused clear");
    check(elapsed < CYCLE_LIMIT, $sformatf("%0d clk cycles from Update-DR, limit %0d", elapsed, CYCLE_LIMIT));
    check(in_ready === 1'b1, "in_ready high after the run");
    for (int index = 0; index < MACROS; index++)
      check(status[index] === 1'b0, $sformatf("macro %s (bit %0d)", macro_name(index), index));

    finish_bench();
  end

endmodule

// IEEE 1149.1 test access port with the scan and memory BIST instructions.
module dogpf_tap (
  input  logic        tck,
  input  logic        trst_n,
  input  logic        tms,
  input  logic        tdi,
  output logic        tdo,

  output logic        test_mode,

  // MEMORY BIST, clk domain
  output logic        mbist_request,
  input  logic        mbist_acknowledge,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_refused,
  input  logic [11:0] mbist_result
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'hF;
  localparam logic [3:0] RUN_TEST_IDLE    = 4'hC;
  localparam logic [3:0] SELECT_DR_SCAN   = 4'h7;
  localparam logic [3:0] CAPTURE_DR       = 4'h6;
  localparam logic [3:0] SHIFT_DR         = 4'h2;
  localparam logic [3:0] EXIT1_DR         = 4'h1;
  localparam logic [3:0] PAUSE_DR         = 4'h3;
  localparam logic [3:0] EXIT2_DR         = 4'h0;
  localparam logic [3:0] UPDATE_DR        = 4'h5;
  localparam logic [3:0] SELECT_IR_SCAN   = 4'h4;
  localparam logic [3:0] CAPTURE_IR       = 4'hE;
  localparam logic [3:0] SHIFT_IR         = 4'hA;
  localparam logic [3:0] EXIT1_IR         = 4'h9;
  localparam logic [3:0] PAUSE_IR         = 4'hB;
  localparam logic [3:0] EXIT2_IR         = 4'h8;
  localparam logic [3:0] UPDATE_IR        = 4'hD;

  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE    = 4'h4;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h5;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h6;

  localparam logic [31:0] IDCODE_VALUE = 32'h1D0C_F0A5;

  logic [3:0]  state;
  logic [3:0]  state_next;
  logic [3:0]  ir_shift;
  logic [3:0]  instruction;
  logic        scan_mode;
  logic [31:0] dr_shift;

  logic        acknowledge_sync;
  logic        update_start;
  logic        busy_sync;
  logic        done_sync;
  logic        refused_sync;
  logic        done_held;
  logic [11:0] fail_held;
  logic [14:0] status_value;

  // CONTROLLER
  always_comb begin
    case (state)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_DR_SCAN: state_next = tms ? SELECT_IR_SCAN : CAPTURE_DR;
      CAPTURE_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR: state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR: state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR: state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR: state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      SELECT_IR_SCAN: state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR: state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR: state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR: state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR: state_next = tms ? UPDATE_IR : SHIFT_IR;
      UPDATE_IR: state_next = tms ? SELECT_DR_SCAN : RUN_TEST_IDLE;
      default: state_next = TEST_LOGIC_RESET;
    endcase
  end

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      state <= TEST_LOGIC_RESET;
    end else begin
      state <= state_next;
    end
  end

  // INSTRUCTION REGISTER
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      ir_shift <= 4'd0;
    end else if (state == CAPTURE_IR) begin
      ir_shift <= 4'b0001;
    end else if (state == SHIFT_IR) begin
      ir_shift <= {tdi, ir_shift[3:1]};
    end
  end

  // Test mode is a flop of its own, loaded with the instruction, so it cannot glitch while the
  // instruction changes.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      instruction <= IR_IDCODE;
      scan_mode <= 1'b0;
    end else if (state == TEST_LOGIC_RESET) begin
      instruction <= IR_IDCODE;
      scan_mode <= 1'b0;
    end else if (state == UPDATE_IR) begin
      instruction <= ir_shift;
      scan_mode <= ir_shift == IR_SCAN_MODE;
    end
  end

  dogpf_cell_buffer u_test_mode (
    .signal_in  (scan_mode),
    .signal_out (test_mode)
  );

  // DATA REGISTERS
  assign status_value = {refused_sync, busy_sync, done_held, done_held ? fail_held : 12'd0};

  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      dr_shift <= 32'd0;
    end else if (state == CAPTURE_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= IDCODE_VALUE;
        IR_MBIST_STATUS: dr_shift <= {17'd0, status_value};
        default: dr_shift <= 32'd0;
      endcase
    end else if (state == SHIFT_DR) begin
      case (instruction)
        IR_IDCODE: dr_shift <= {tdi, dr_shift[31:1]};
        IR_MBIST_STATUS: dr_shift <= {17'd0, tdi, dr_shift[14:1]};
        default: dr_shift <= {31'd0, tdi};
      endcase
    end
  end

  // TDO
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      tdo <= 1'b0;
    end else if (state == SHIFT_DR) begin
      tdo <= dr_shift[0];
    end else if (state == SHIFT_IR) begin
      tdo <= ir_shift[0];
    end else begin
      tdo <= 1'b0;
    end
  end

  // BIST REQUEST HANDSHAKE
  // An update is taken only while the acknowledge is seen low, and is otherwise dropped.
  assign update_start = (state == UPDATE_DR) && (instruction == IR_MBIST_CTRL) && dr_shift[0];

  // The acknowledge resets to 1, so that after tap_trst_n a new request waits until the clk side
  // has lowered the acknowledge of the old one.
  dogpf_sync #(
    .RESET_VALUE (1'b1)
  ) u_acknowledge_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .clear (1'b0),
    .d     (mbist_acknowledge),
    .q     (acknowledge_sync)
  );

  // The request is the parallel output of the MBIST_CTRL register, so it updates on the falling
  // edge of tck in Update-DR. Its clear follows the acknowledge, which is half a tck period old.
  always_ff @(negedge tck or negedge trst_n) begin
    if (!trst_n) begin
      mbist_request <= 1'b0;
    end else if (acknowledge_sync) begin
      mbist_request <= 1'b0;
    end else if (update_start) begin
      mbist_request <= 1'b1;
    end
  end

  // BIST STATUS
  dogpf_sync u_busy_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .clear (1'b0),
    .d     (mbist_busy),
    .q     (busy_sync)
  );

  dogpf_sync u_done_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .clear (1'b0),
    .d     (mbist_done),
    .q     (done_sync)
  );

  dogpf_sync u_refused_sync (
    .clk   (tck),
    .rst_n (trst_n),
    .clear (1'b0),
    .d     (mbist_refused),
    .q     (refused_sync)
  );

  // The fail bits are held data, taken only while the synchronized done is high.
  always_ff @(posedge tck or negedge trst_n) begin
    if (!trst_n) begin
      done_held <= 1'b0;
      fail_held <= 12'd0;
    end else begin
      done_held <= done_sync;
      if (done_sync) begin
        fail_held <= mbist_result;
      end
    end
  end

endmodule

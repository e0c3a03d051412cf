// March C- memory BIST over the twelve RAMs in parallel.
module dogpf_mbist (
  input  logic                   clk,
  input  logic                   rst,

  // START REQUESTS
  input  logic                   ahb_start,
  input  logic                   tap_request,       // level from the tck domain
  output logic                   tap_acknowledge,
  input  logic                   tile_busy,
  input  logic                   beat_taken,

  // STATUS
  output logic                   busy,
  output logic                   done,
  output logic                   refused,
  output logic [11:0]            fail,              // zero until done
  output logic [11:0]            result,            // last complete result, for the TAP
  output logic                   bist_select,

  // RAM BIST PORTS
  output logic                   ram_ce,
  output logic                   ram_we,
  output logic [7:0]             ram_addr,
  output logic                   ram_wdata,         // solid background, replicated over the word
  input  logic [3:0][127:0]      arrival_rdata,
  input  logic [3:0][1:0][63:0]  sorted_rdata
);

  localparam int LAST_ELEMENT = 5;

  logic        tap_request_sync;
  logic        tap_request_seen;
  logic        request;
  logic        taken;

  logic        running;
  logic [2:0]  element;
  logic [7:0]  address;
  logic        second_op;
  logic        two_ops;
  logic        descending;
  logic        element_end;
  logic        op_read;
  logic        op_data;
  logic        op_last;

  logic        read_issued;
  logic        last_issued;
  logic [1:0]  read_pipe;
  logic [1:0]  expect_pipe;
  logic [1:0]  last_pipe;
  logic [11:0] mismatch_now;
  logic [11:0] mismatch;
  logic        mismatch_last;
  logic [11:0] fail_run;

  // TAP REQUEST
  // The clk-domain reset keeps the clk side's record of the handshake. The synchronizer has no reset,
  // and in the reset the seen flag can only fall, with the synchronized request. A request that was
  // started or refused before the reset therefore stays acknowledged through it and is not taken
  // again, while the TAP may still end the handshake during the reset. A request that the clk side
  // has not taken when the reset asserts is seen as new when it ends, and is started or refused as
  // any other.
  dogpf_sync #(
    .RESET_VALUE (1'b0)
  ) u_request_sync (
    .clk   (clk),
    .rst_n (1'b1),
    .clear (1'b0),
    .d     (tap_request),
    .q     (tap_request_sync)
  );

  always_ff @(posedge clk) begin
    if (rst)
      tap_request_seen <= tap_request_seen && tap_request_sync;
    else
      tap_request_seen <= tap_request_sync;
  end

  assign tap_acknowledge = tap_request_seen;

  // START AND REFUSAL
  assign request = ahb_start || (tap_request_sync && !tap_request_seen);
  assign taken = request && !busy && !tile_busy && !beat_taken;

  always_ff @(posedge clk) begin
    if (rst) begin
      busy <= 1'b0;
      done <= 1'b0;
      refused <= 1'b0;
    end else if (taken) begin
      busy <= 1'b1;
      done <= 1'b0;
      refused <= 1'b0;
    end else begin
      if (request) begin
        refused <= 1'b1;
      end
      if (mismatch_last) begin
        busy <= 1'b0;
        done <= 1'b1;
      end
    end
  end

  // The result register has no reset because the TAP samples it while its done is high, and it must
  // only change when a run ends. Reads through AHB-Lite see it masked by done.
  always_ff @(posedge clk) begin
    if (!rst && mismatch_last) begin
      result <= fail_run | mismatch;
    end
  end

  assign fail = done ? result : 12'd0;

  dogpf_cell_buffer u_select (
    .signal_in  (busy),
    .signal_out (bist_select)
  );

  // MARCH SEQUENCE
  // Elements: up w0, up r0 w1, up r1 w0, down r0 w1, down r1 w0, up r0.
  assign two_ops = (element != 3'd0) && (element != 3'd5);
  assign descending = (element == 3'd3) || (element == 3'd4);
  assign element_end = (address == 8'hFF) && (second_op || !two_ops);
  assign op_read = (element != 3'd0) && !second_op;
  assign op_data = second_op ? (element == 3'd1 || element == 3'd3) : (element == 3'd2 || element == 3'd4);
  assign op_last = element_end && (element == 3'(LAST_ELEMENT));

  // The last element returns the sequence to its start, so a start request, which arrives late
  // from ahb_hwdata, only has to set running.
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
    end else if (taken) begin
      running <= 1'b1;
    end else if (op_last) begin
      running <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      element <= 3'd0;
      address <= 8'd0;
      second_op <= 1'b0;
    end else if (running) begin
      if (two_ops && !second_op) begin
        second_op <= 1'b1;
      end else begin
        second_op <= 1'b0;
        address <= address + 8'd1;
        if (op_last) begin
          element <= 3'd0;
        end else if (element_end) begin
          element <= element + 3'd1;
        end
      end
    end
  end

  // RAM PORT REGISTERS
  always_ff @(posedge clk) begin
    if (rst) begin
      ram_ce <= 1'b0;
      ram_we <= 1'b0;
      ram_addr <= 8'd0;
      ram_wdata <= 1'b0;
      last_issued <= 1'b0;
    end else begin
      ram_ce <= running;
      ram_we <= running && !op_read;
      ram_addr <= descending ? ~address : address;
      ram_wdata <= op_data;
      last_issued <= running && op_last;
    end
  end

  assign read_issued = ram_ce && !ram_we;

  // COMPARE PIPELINE
  // Read data is seen two cycles after the read, then each word is reduced to one mismatch bit.
  always_ff @(posedge clk) begin
    if (rst) begin
      read_pipe <= 2'b00;
      expect_pipe <= 2'b00;
      last_pipe <= 2'b00;
    end else begin
      read_pipe <= {read_pipe[0], read_issued};
      expect_pipe <= {expect_pipe[0], ram_wdata};
      last_pipe <= {last_pipe[0], last_issued};
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_arrival_compare
    assign mismatch_now[lane] = arrival_rdata[lane] != {128{expect_pipe[1]}};
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_sorted_compare
    for (genvar set = 0; set < 2; set++) begin : g_set
      assign mismatch_now[4 + 2 * bank + set] = sorted_rdata[bank][set] != {64{expect_pipe[1]}};
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mismatch <= 12'd0;
      mismatch_last <= 1'b0;
    end else begin
      mismatch <= read_pipe[1] ? mismatch_now : 12'd0;
      mismatch_last <= last_pipe[1];
    end
  end

  // The run's fail bits are cleared as the result is taken, so they are zero before every run.
  always_ff @(posedge clk) begin
    if (rst || mismatch_last) begin
      fail_run <= 12'd0;
    end else begin
      fail_run <= fail_run | mismatch;
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) running || (element == 3'd0 && address == 8'd0 && !second_op));
  assert property (@(posedge clk) disable iff (rst) busy || (fail_run == 12'd0 && mismatch == 12'd0));

endmodule

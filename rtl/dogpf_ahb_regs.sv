// AHB-Lite subordinate with the control and status registers.
module dogpf_ahb_regs (
  input  logic        clk,
  input  logic        rst,

  // AHB-LITE
  input  logic        ahb_hsel,
  input  logic [11:0] ahb_haddr,
  input  logic [1:0]  ahb_htrans,
  input  logic        ahb_hwrite,
  input  logic [31:0] ahb_hwdata,
  input  logic        ahb_hready,
  output logic [31:0] ahb_hrdata,
  output logic        ahb_hreadyout,
  output logic        ahb_hresp,

  // PREDICT AND SEED
  output logic [7:0]  cfg_dt,
  output logic [2:0]  cfg_pos_shift,
  output logic [2:0]  cfg_vel_shift,
  output logic        cfg_noise_en,
  output logic [31:0] cfg_seed,
  output logic        seed_load,

  // MEMORY BIST
  output logic        mbist_start,    // data phase of a write of 1 to MBIST_CTRL[0]
  input  logic [11:0] mbist_fail,
  input  logic        mbist_busy,
  input  logic        mbist_done,
  input  logic        mbist_refused,

  // DATAPATH STATUS
  input  logic        tile_busy,
  input  logic        conflict_valid,
  input  logic [1:0]  conflict_inc,
  input  logic        tile_done
);

  localparam logic [9:0] ADDR_ID           = 10'h000;
  localparam logic [9:0] ADDR_PREDICT      = 10'h001;
  localparam logic [9:0] ADDR_SEED         = 10'h002;
  localparam logic [9:0] ADDR_MBIST_CTRL   = 10'h003;
  localparam logic [9:0] ADDR_MBIST_STATUS = 10'h004;
  localparam logic [9:0] ADDR_STATUS       = 10'h005;
  localparam logic [9:0] ADDR_CONFLICTS    = 10'h006;
  localparam logic [9:0] ADDR_TILES        = 10'h007;

  localparam logic [31:0] ID_VALUE = 32'h444F_4701;

  logic        phase_valid;
  logic        phase_write;
  logic [9:0]  phase_addr;
  logic        reset_wait;
  logic        reset_waited;
  logic        error_first;
  logic        error_second;
  logic        write_now;
  logic [31:0] conflicts;
  logic [32:0] conflicts_sum;
  logic [31:0] tiles;
  logic        tile_busy_q;
  logic [14:0] mbist_status_q;  // refused, done, busy, fail
  logic [7:0]  read_select;     // one-hot register of a read's address
  logic        bist_write;

  // ADDRESS PHASE
  // No reset here, because the bus must be followed through the reset so that a data phase in it
  // can be answered. The read select and the BIST start decode are registered here too,
  // because the data phase has only the output budget for the read data and follows ahb_hwdata
  // into the BIST.
  always_ff @(posedge clk) begin
    if (ahb_hready) begin
      phase_valid <= ahb_hsel && ahb_htrans[1];
      phase_write <= ahb_hwrite;
      phase_addr <= ahb_haddr[11:2];
      for (int index = 0; index < 8; index++)
        read_select[index] <= ahb_hsel && ahb_htrans[1] && !ahb_hwrite && (ahb_haddr[11:2] == 10'(index));
      bist_write <= ahb_hsel && ahb_htrans[1] && ahb_hwrite && (ahb_haddr[11:2] == ADDR_MBIST_CTRL);
    end
  end

  // DATA PHASE IN THE RESET
  // A NONSEQ or SEQ data phase in a cycle of the internal reset waits one cycle. If the reset has
  // ended by then, the transfer completes in the first cycle after it as any other; otherwise it
  // ends with the two-cycle ERROR response and does nothing. The wait keeps the decision on the
  // synchronized reset, because the reset's last cycle is known in advance only from the first
  // stage of its synchronizer. These flops have no reset, because they act during it.
  assign reset_wait = rst && phase_valid && !reset_waited && !error_second;
  assign error_first = rst && phase_valid && reset_waited;

  always_ff @(posedge clk) begin
    reset_waited <= reset_wait;
    error_second <= error_first;
  end

  assign ahb_hreadyout = !reset_wait && !error_first;
  assign ahb_hresp = error_first || error_second;
  assign write_now = phase_valid && phase_write && !rst && !error_second;
  assign mbist_start = bist_write && !rst && !error_second && ahb_hwdata[0];

  // PREDICT AND SEED
  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_dt <= 8'h80;
      cfg_pos_shift <= 3'd2;
      cfg_vel_shift <= 3'd4;
      cfg_noise_en <= 1'b1;
    end else if (write_now && phase_addr == ADDR_PREDICT) begin
      cfg_dt <= ahb_hwdata[7:0];
      cfg_pos_shift <= ahb_hwdata[10:8];
      cfg_vel_shift <= ahb_hwdata[14:12];
      cfg_noise_en <= ahb_hwdata[16];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cfg_seed <= 32'd1;
      seed_load <= 1'b0;
    end else begin
      seed_load <= write_now && phase_addr == ADDR_SEED;
      if (write_now && phase_addr == ADDR_SEED) begin
        cfg_seed <= ahb_hwdata;
      end
    end
  end

  // COUNTERS
  // The increment is registered first, because it arrives late from the router.
  // A write clears CONFLICTS, and the registered increment of that cycle is kept.
  logic [1:0] conflict_step;

  always_ff @(posedge clk) begin
    if (rst)
      conflict_step <= 2'd0;
    else
      conflict_step <= conflict_valid ? conflict_inc : 2'd0;
  end

  assign conflicts_sum = {1'b0, conflicts} + {31'd0, conflict_step};

  always_ff @(posedge clk) begin
    if (rst) begin
      conflicts <= 32'd0;
    end else if (write_now && phase_addr == ADDR_CONFLICTS) begin
      conflicts <= {30'd0, conflict_step};
    end else if (conflicts_sum[32]) begin
      conflicts <= 32'hFFFF_FFFF;
    end else begin
      conflicts <= conflicts_sum[31:0];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles <= 32'd0;
    end else if (tile_done) begin
      tiles <= tiles + 32'd1;
    end
  end

  // Busy and the BIST status are registered to keep the datapath's and the BIST's flags off the
  // read-data output path. A read sees them one cycle late.
  always_ff @(posedge clk) begin
    if (rst) begin
      tile_busy_q <= 1'b0;
      mbist_status_q <= 15'd0;
    end else begin
      tile_busy_q <= tile_busy;
      mbist_status_q <= {mbist_refused, mbist_done, mbist_busy, mbist_fail};
    end
  end

  // READ DATA
  // MBIST_CTRL and unused addresses have no select and read 0.
  logic [7:0][31:0] register_value;

  assign register_value[ADDR_ID] = ID_VALUE;
  assign register_value[ADDR_PREDICT] = {15'd0, cfg_noise_en, 1'b0, cfg_vel_shift, 1'b0, cfg_pos_shift, cfg_dt};
  assign register_value[ADDR_SEED] = cfg_seed;
  assign register_value[ADDR_MBIST_CTRL] = 32'd0;
  assign register_value[ADDR_MBIST_STATUS] = {13'd0, mbist_status_q[14:12], 4'd0, mbist_status_q[11:0]};
  assign register_value[ADDR_STATUS] = {31'd0, tile_busy_q};
  assign register_value[ADDR_CONFLICTS] = conflicts;
  assign register_value[ADDR_TILES] = tiles;

  always_comb begin
    ahb_hrdata = 32'd0;
    for (int index = 0; index < 8; index++)
      if (read_select[index])
        ahb_hrdata = ahb_hrdata | register_value[index];
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) read_select == ((phase_valid && !phase_write && phase_addr < 10'd8) ? 8'(1) << phase_addr : 8'd0));
  assert property (@(posedge clk) disable iff (rst) bist_write == (phase_valid && phase_write && phase_addr == ADDR_MBIST_CTRL));

endmodule

// Particle filter of the dynamic occupancy grid, hardened flat with its twelve RAMs.
module dogpf #(
  parameter int CELLS = 32
) (
  // CLOCK AND RESET
  input  logic         clk,
  input  logic         rst_n,

  // WEST STREAM
  input  logic         in_valid,
  input  logic [255:0] in_data,
  output logic         in_ready,

  // RESAMPLED PARTICLES
  output logic         rs_valid,
  output logic [255:0] rs_data,
  input  logic         rs_ready,

  // OCCUPANCY
  output logic         oc_valid,
  output logic [63:0]  oc_data,
  input  logic         oc_ready,

  // AHB-LITE
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // TAP
  input  logic         tap_tck,
  input  logic         tap_tms,
  input  logic         tap_tdi,
  input  logic         tap_trst_n,
  output logic         tap_tdo,

  // SCAN
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  logic                   rst;
  logic                   test_mode;
  logic                   gate_enable;
  logic [3:0]             lane_clk;
  logic                   core_clk;

  logic [7:0]             cfg_dt;
  logic [2:0]             cfg_pos_shift;
  logic [2:0]             cfg_vel_shift;
  logic                   cfg_noise_en;
  logic [31:0]            cfg_seed;
  logic                   seed_load;

  logic                   front_busy;
  logic                   front_active;
  logic                   back_busy;
  logic                   back_active;
  logic                   tile_done;
  logic                   tile_busy;
  logic                   beat_taken;
  logic [1:0]             conflict_inc;

  logic                   sc_start;
  logic                   sc_set;
  logic [25:0]            sc_w;
  logic                   sc_beat;
  logic [3:0]             sc_valid;
  logic [3:0][9:0]        sc_slot;
  logic [3:0][63:0]       sc_particle;
  logic                   sc_last;
  logic                   sc_hold;
  logic                   sc_hold_next;
  logic [1:0]             set_free;
  logic [1:0]             set_free_next;

  logic [3:0]             arr_ce;
  logic [3:0]             arr_we;
  logic [3:0][7:0]        arr_addr;
  logic [3:0][127:0]      arr_wdata;
  logic [3:0][127:0]      arr_rdata;
  logic [3:0][1:0]        bank_ce;
  logic [3:0][1:0]        bank_we;
  logic [3:0][1:0][7:0]   bank_addr;
  logic [3:0][1:0][63:0]  bank_wdata;
  logic [3:0][1:0][63:0]  bank_rdata;

  logic                   mbist_start;
  logic                   mbist_busy;
  logic                   mbist_done;
  logic                   mbist_refused;
  logic [11:0]            mbist_fail;
  logic [11:0]            mbist_result;
  logic                   mbist_request;
  logic                   mbist_acknowledge;
  logic                   bist_select;
  logic                   bist_ce;
  logic                   bist_we;
  logic [7:0]             bist_addr;
  logic                   bist_wdata;

  // RESET
  dogpf_reset_sync u_reset_sync (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .rst       (rst)
  );

  // CLOCK GATES
  // Every gate is open during reset, so that registers behind it see the synchronous reset.
  assign gate_enable = rst || front_active || back_active || seed_load;

  dogpf_clock_gate u_gate_lane0 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk[0])
  );

  dogpf_clock_gate u_gate_lane1 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk[1])
  );

  dogpf_clock_gate u_gate_lane2 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk[2])
  );

  dogpf_clock_gate u_gate_lane3 (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (lane_clk[3])
  );

  dogpf_clock_gate u_gate_core (
    .clk         (clk),
    .enable      (gate_enable),
    .test_enable (scan_en),
    .gclk        (core_clk)
  );

  // DATAPATH
  logic front_in_ready;
  logic front_oc_valid;

  // Ports closed in reset
  assign in_ready = front_in_ready && !rst;
  assign oc_valid = front_oc_valid && !rst;

  dogpf_front #(
    .CELLS (CELLS)
  ) u_front (
    .clk           (clk),
    .rst           (rst),
    .lane_clk      (lane_clk),
    .core_clk      (core_clk),
    .in_valid      (in_valid),
    .in_data       (in_data),
    .in_ready      (front_in_ready),
    .oc_valid      (front_oc_valid),
    .oc_data       (oc_data),
    .oc_ready      (oc_ready),
    .cfg_dt        (cfg_dt),
    .cfg_pos_shift (cfg_pos_shift),
    .cfg_vel_shift (cfg_vel_shift),
    .cfg_noise_en  (cfg_noise_en),
    .cfg_seed      (cfg_seed),
    .seed_load     (seed_load),
    .bist_busy     (mbist_busy),
    .front_busy    (front_busy),
    .front_active  (front_active),
    .arr_ce        (arr_ce),
    .arr_we        (arr_we),
    .arr_addr      (arr_addr),
    .arr_wdata     (arr_wdata),
    .arr_rdata     (arr_rdata),
    .sc_start      (sc_start),
    .sc_set        (sc_set),
    .sc_w          (sc_w),
    .sc_beat       (sc_beat),
    .sc_valid      (sc_valid),
    .sc_slot       (sc_slot),
    .sc_particle   (sc_particle),
    .sc_last       (sc_last),
    .sc_hold       (sc_hold),
    .sc_hold_next  (sc_hold_next),
    .set_free      (set_free),
    .set_free_next (set_free_next)
  );

  // OUTPUT WEIGHT
  // The back end keeps only bits 25:10 of the total weight for the packer, so the rounded mean is
  // formed here and passed in those bits. A tile with any mass gets an output weight of at least 1.
  logic        weight_round_up;
  logic [15:0] output_weight;
  logic [25:0] back_weight;

  assign weight_round_up = sc_w[9] || (sc_w[25:10] == 16'd0 && sc_w[8:0] != 9'd0);
  assign output_weight = sc_w[25:10] + {15'd0, weight_round_up};
  assign back_weight = {output_weight, 10'd0};

  dogpf_back u_back (
    .clk          (clk),
    .rst          (rst),
    .lane_clk     (lane_clk),
    .core_clk     (core_clk),
    .sc_start     (sc_start),
    .sc_set       (sc_set),
    .sc_w         (back_weight),
    .sc_beat      (sc_beat),
    .sc_valid     (sc_valid),
    .sc_slot      (sc_slot),
    .sc_particle  (sc_particle),
    .sc_last      (sc_last),
    .sc_hold      (sc_hold),
    .sc_hold_next (sc_hold_next),
    .set_free     (set_free),
    .set_free_next (set_free_next),
    .rs_valid     (rs_valid),
    .rs_data      (rs_data),
    .rs_ready     (rs_ready),
    .bank_ce      (bank_ce),
    .bank_we      (bank_we),
    .bank_addr    (bank_addr),
    .bank_wdata   (bank_wdata),
    .bank_rdata   (bank_rdata),
    .conflict_inc (conflict_inc),
    .tile_done    (tile_done),
    .back_busy    (back_busy),
    .back_active  (back_active)
  );

  // RAMS
  dogpf_sram_256x128 u_ram_a0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (arr_ce[0]),
    .fn_we      (arr_we[0]),
    .fn_addr    (arr_addr[0]),
    .fn_wdata   (arr_wdata[0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wdata}}),
    .rdata      (arr_rdata[0])
  );

  dogpf_sram_256x128 u_ram_a1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (arr_ce[1]),
    .fn_we      (arr_we[1]),
    .fn_addr    (arr_addr[1]),
    .fn_wdata   (arr_wdata[1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wdata}}),
    .rdata      (arr_rdata[1])
  );

  dogpf_sram_256x128 u_ram_a2 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (arr_ce[2]),
    .fn_we      (arr_we[2]),
    .fn_addr    (arr_addr[2]),
    .fn_wdata   (arr_wdata[2]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wdata}}),
    .rdata      (arr_rdata[2])
  );

  dogpf_sram_256x128 u_ram_a3 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (arr_ce[3]),
    .fn_we      (arr_we[3]),
    .fn_addr    (arr_addr[3]),
    .fn_wdata   (arr_wdata[3]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({128{bist_wdata}}),
    .rdata      (arr_rdata[3])
  );

  dogpf_sram_256x64 u_ram_s0_0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[0][0]),
    .fn_we      (bank_we[0][0]),
    .fn_addr    (bank_addr[0][0]),
    .fn_wdata   (bank_wdata[0][0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[0][0])
  );

  dogpf_sram_256x64 u_ram_s0_1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[0][1]),
    .fn_we      (bank_we[0][1]),
    .fn_addr    (bank_addr[0][1]),
    .fn_wdata   (bank_wdata[0][1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[0][1])
  );

  dogpf_sram_256x64 u_ram_s1_0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[1][0]),
    .fn_we      (bank_we[1][0]),
    .fn_addr    (bank_addr[1][0]),
    .fn_wdata   (bank_wdata[1][0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[1][0])
  );

  dogpf_sram_256x64 u_ram_s1_1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[1][1]),
    .fn_we      (bank_we[1][1]),
    .fn_addr    (bank_addr[1][1]),
    .fn_wdata   (bank_wdata[1][1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[1][1])
  );

  dogpf_sram_256x64 u_ram_s2_0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[2][0]),
    .fn_we      (bank_we[2][0]),
    .fn_addr    (bank_addr[2][0]),
    .fn_wdata   (bank_wdata[2][0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[2][0])
  );

  dogpf_sram_256x64 u_ram_s2_1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[2][1]),
    .fn_we      (bank_we[2][1]),
    .fn_addr    (bank_addr[2][1]),
    .fn_wdata   (bank_wdata[2][1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[2][1])
  );

  dogpf_sram_256x64 u_ram_s3_0 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[3][0]),
    .fn_we      (bank_we[3][0]),
    .fn_addr    (bank_addr[3][0]),
    .fn_wdata   (bank_wdata[3][0]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[3][0])
  );

  dogpf_sram_256x64 u_ram_s3_1 (
    .clk        (clk),
    .bist_sel   (bist_select),
    .fn_ce      (bank_ce[3][1]),
    .fn_we      (bank_we[3][1]),
    .fn_addr    (bank_addr[3][1]),
    .fn_wdata   (bank_wdata[3][1]),
    .bist_ce    (bist_ce),
    .bist_we    (bist_we),
    .bist_addr  (bist_addr),
    .bist_wdata ({64{bist_wdata}}),
    .rdata      (bank_rdata[3][1])
  );

  // CONTROL
  assign tile_busy = front_busy || back_busy;
  assign beat_taken = in_valid && in_ready;

  dogpf_ahb_regs u_ahb_regs (
    .clk            (clk),
    .rst            (rst),
    .ahb_hsel       (ahb_hsel),
    .ahb_haddr      (ahb_haddr),
    .ahb_htrans     (ahb_htrans),
    .ahb_hwrite     (ahb_hwrite),
    .ahb_hwdata     (ahb_hwdata),
    .ahb_hready     (ahb_hready),
    .ahb_hrdata     (ahb_hrdata),
    .ahb_hreadyout  (ahb_hreadyout),
    .ahb_hresp      (ahb_hresp),
    .cfg_dt         (cfg_dt),
    .cfg_pos_shift  (cfg_pos_shift),
    .cfg_vel_shift  (cfg_vel_shift),
    .cfg_noise_en   (cfg_noise_en),
    .cfg_seed       (cfg_seed),
    .seed_load      (seed_load),
    .mbist_start    (mbist_start),
    .mbist_fail     (mbist_fail),
    .mbist_busy     (mbist_busy),
    .mbist_done     (mbist_done),
    .mbist_refused  (mbist_refused),
    .tile_busy      (tile_busy),
    .conflict_valid (1'b1),          // the router's count carries its own beat
    .conflict_inc   (conflict_inc),
    .tile_done      (tile_done)
  );

  dogpf_mbist u_mbist (
    .clk             (clk),
    .rst             (rst),
    .ahb_start       (mbist_start),
    .tap_request     (mbist_request),
    .tap_acknowledge (mbist_acknowledge),
    .tile_busy       (tile_busy),
    .beat_taken      (beat_taken),
    .busy            (mbist_busy),
    .done            (mbist_done),
    .refused         (mbist_refused),
    .fail            (mbist_fail),
    .result          (mbist_result),
    .bist_select     (bist_select),
    .ram_ce          (bist_ce),
    .ram_we          (bist_we),
    .ram_addr        (bist_addr),
    .ram_wdata       (bist_wdata),
    .arrival_rdata   (arr_rdata),
    .sorted_rdata    (bank_rdata)
  );

  dogpf_tap u_tap (
    .tck               (tap_tck),
    .trst_n            (tap_trst_n),
    .tms               (tap_tms),
    .tdi               (tap_tdi),
    .tdo               (tap_tdo),
    .test_mode         (test_mode),
    .mbist_request     (mbist_request),
    .mbist_acknowledge (mbist_acknowledge),
    .mbist_busy        (mbist_busy),
    .mbist_done        (mbist_done),
    .mbist_refused     (mbist_refused),
    .mbist_result      (mbist_result)
  );

  // SCAN
  // The chains are stitched after placement, so the outputs stay low until then.
  assign scan_out = 16'd0;

endmodule

// Tile sequencing of the front: snapshot, prefix scan, scatter start and busy.
module dogpf_tile_control #(
  parameter int CELLS = 64
) (
  input  logic                     clk,
  input  logic                     rst,

  // ARRIVAL
  input  logic                     tile_begin,
  input  logic                     particle_begin,
  input  logic                     accumulate,
  input  logic                     accumulate_last,
  output logic                     first_particle_open,

  // SNAPSHOT AND PREFIX
  output logic                     snapshot,
  output logic [$clog2(CELLS)-1:1] select_low,
  output logic [$clog2(CELLS)-1:1] select_high,
  output logic                     add_low,
  output logic                     add_high,
  output logic                     scan_done,
  output logic                     report_start,
  output logic [15:0]              tile_number,

  // SCATTER
  input  logic                     read_active,
  input  logic                     weight_load,
  output logic                     go,
  output logic                     go_parity,
  input  logic                     tile_scattered,
  input  logic                     tile_reported,

  output logic                     front_busy
);

  localparam int LEVELS = $clog2(CELLS);
  localparam int STEPS = 2 * LEVELS;

  // CELL TABLE OWNERSHIP
  logic [1:0] pending;
  logic       accumulated;
  logic       settling;
  logic       snap_reporting;
  logic       snap_loading;
  logic       started;
  logic       snap_busy;

  assign snap_busy = snap_reporting | snap_loading;
  assign first_particle_open = (pending == 2'd0) | ~snap_busy;
  assign snapshot = accumulated & ~snap_busy;

  always_ff @(posedge clk) begin
    if (rst) begin
      pending <= '0;
      accumulated <= 1'b0;
      settling <= 1'b0;
      snap_reporting <= 1'b0;
      snap_loading <= 1'b0;
      started <= 1'b0;
      tile_number <= 16'hFFFF;
    end else begin
      pending <= pending + 2'(particle_begin) - 2'(snapshot);
      // The last carry of the split accumulators settles in the cycle after
      // the last beat.
      settling <= accumulate_last;
      if (settling)
        accumulated <= 1'b1;
      else if (snapshot)
        accumulated <= 1'b0;
      if (snapshot) begin
        snap_reporting <= 1'b1;
        snap_loading <= 1'b1;
        started <= 1'b0;
        tile_number <= tile_number + 16'd1;
      end else begin
        if (tile_reported)
          snap_reporting <= 1'b0;
        if (weight_load)
          snap_loading <= 1'b0;
        if (go)
          started <= 1'b1;
      end
    end
  end

  // PREFIX SCAN
  // Level n adds its lower halves in step 2n+1 and its upper halves in step
  // 2n+2. The lower partners of level n are selected in step 2n and the
  // upper ones in step 2n+1. The snapshot selects level 0.
  logic [STEPS:1] scan_phase;
  logic           scanned;
  logic           scan_last;
  logic           low_next;
  logic           high_next;

  always_ff @(posedge clk) begin
    if (rst)
      scan_phase <= '0;
    else if (snapshot)
      scan_phase <= STEPS'(1);
    else
      scan_phase <= scan_phase << 1;
  end

  for (genvar level = 1; level < LEVELS; level++) begin : g_select
    assign select_low[level] = scan_phase[2 * level];
    assign select_high[level] = scan_phase[2 * level + 1];
  end

  always_comb begin
    low_next = snapshot;
    high_next = 1'b0;
    for (int level = 0; level < LEVELS; level++) begin
      if (level > 0)
        low_next = low_next | scan_phase[2 * level];
      high_next = high_next | scan_phase[2 * level + 1];
    end
  end

  assign scan_last = scan_phase[STEPS];

  always_ff @(posedge clk) begin
    if (rst) begin
      add_low <= 1'b0;
      add_high <= 1'b0;
      scanned <= 1'b0;
    end else begin
      add_low <= low_next;
      add_high <= high_next;
      if (snapshot)
        scanned <= 1'b0;
      else if (scan_last)
        scanned <= 1'b1;
    end
  end

  // The first beat loads the running weights two cycles after it is taken,
  // so it may be taken in the cycle before the last add.
  assign scan_done = scan_phase[STEPS - 1] | scan_last | scanned;
  assign report_start = scan_last;

  // SCATTER START
  assign go = snap_loading & ~started & (scan_phase != '0 | scanned) & ~read_active;
  assign go_parity = tile_number[0];

  // BUSY
  logic [2:0] tiles_begun;
  logic [2:0] tiles_scattered;
  logic [2:0] tiles_reported;

  always_ff @(posedge clk) begin
    if (rst) begin
      tiles_begun <= '0;
      tiles_scattered <= '0;
      tiles_reported <= '0;
    end else begin
      tiles_begun <= tiles_begun + 3'(tile_begin);
      tiles_scattered <= tiles_scattered + 3'(tile_scattered);
      tiles_reported <= tiles_reported + 3'(tile_reported);
    end
  end

  assign front_busy = tile_begin | (tiles_begun != tiles_scattered) | (tiles_begun != tiles_reported);

  // CHECKS
  // DR2: the counts and masses of a complete tile stay untouched until the
  // snapshot has taken them.
  assert property (@(posedge clk) disable iff (rst) !(accumulated && accumulate));

endmodule

// Top-level testbench of dogpf, checked beat by beat against the reference model's cases.
module dogpf_tb;

  // SIZES
  localparam int CELLS = 32;
  localparam int HEADER_BEATS = CELLS / 16;
  localparam int TILE_BEATS = HEADER_BEATS + 256;
  localparam int ROWS = 256;
  localparam int MAX_TILES = 32;
  localparam int MAX_IN = MAX_TILES * TILE_BEATS;
  localparam int MAX_RS = MAX_TILES * ROWS;
  localparam int MAX_OC = MAX_TILES * CELLS;
  localparam int MAX_INFO = 512;
  localparam int STALL_LIMIT = 4000;
  localparam int LATENCY_LIMIT = 320;
  localparam int TILE_PERIOD = 256 + HEADER_BEATS;
  localparam int RESET_CYCLES = 3;
  localparam int STATUS_READ_DELAY = 1;  // clk cycles from a BIST flag to MBIST_STATUS
  localparam int OC_HOLD_FIRST = 8;
  localparam int OC_HOLD_LAST = 300;
  localparam int HOLD_END_SHIFT = 16;
  localparam real TCK_PERIOD = 20.0;

  // REGISTER MAP
  localparam logic [11:0] REG_ID           = 12'h000;
  localparam logic [11:0] REG_PREDICT      = 12'h004;
  localparam logic [11:0] REG_SEED         = 12'h008;
  localparam logic [11:0] REG_MBIST_CTRL   = 12'h00C;
  localparam logic [11:0] REG_MBIST_STATUS = 12'h010;
  localparam logic [11:0] REG_STATUS       = 12'h014;
  localparam logic [11:0] REG_CONFLICTS    = 12'h018;
  localparam logic [11:0] REG_TILES        = 12'h01C;

  localparam logic [31:0] ID_VALUE      = 32'h444F_4701;
  localparam logic [31:0] PREDICT_RESET = 32'h0001_4280;
  localparam logic [31:0] PREDICT_MASK  = 32'h0001_77FF;
  localparam logic [31:0] SEED_RESET    = 32'h0000_0001;
  localparam logic [31:0] IDCODE        = 32'h1D0C_F0A5;

  localparam logic [31:0] MBIST_BUSY    = 32'h1 << 16;
  localparam logic [31:0] MBIST_DONE    = 32'h1 << 17;
  localparam logic [31:0] MBIST_REFUSED = 32'h1 << 18;
  localparam logic [31:0] MBIST_FAIL    = 32'h0000_0FFF;

  // TAP INSTRUCTIONS
  localparam logic [3:0] IR_IDCODE       = 4'h1;
  localparam logic [3:0] IR_SCAN_MODE    = 4'h4;
  localparam logic [3:0] IR_MBIST_CTRL   = 4'h5;
  localparam logic [3:0] IR_MBIST_STATUS = 4'h6;
  localparam logic [3:0] IR_BYPASS       = 4'hF;

  // TILE FLAGS AND KINDS
  localparam int IN_GAPS     = 1;
  localparam int RS_STALLS   = 2;
  localparam int OC_STALLS   = 4;
  localparam int RS_BOUNDARY = 8;
  localparam int IN_BOUNDARY = 16;
  localparam int PARTICLE_GAP = 32;
  localparam int OC_HOLD = 64;
  localparam int WRITE_REGISTERS = 1;

  // DUT PORTS
  logic         clk;
  logic         rst_n;
  logic         in_valid;
  logic [255:0] in_data;
  logic         in_ready;
  logic         rs_valid;
  logic [255:0] rs_data;
  logic         rs_ready;
  logic         oc_valid;
  logic [63:0]  oc_data;
  logic         oc_ready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic         ahb_hwrite;
  logic [2:0]   ahb_hsize;
  logic [31:0]  ahb_hwdata;
  logic         ahb_hready;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         tap_tck;
  logic         tap_tms;
  logic         tap_tdi;
  logic         tap_trst_n;
  logic         tap_tdo;
  logic         scan_en;
  logic [15:0]  scan_in;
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
  real period_ns = 0.938;

  initial begin
    void'($value$plusargs("period_ns=%f", period_ns));
    clk = 1'b0;
    forever #(period_ns / 2.0) clk = ~clk;
  end

  // tck runs at 20 ns with a phase that never lines up with clk. A test may stop it low, as
  // IEEE 1149.1 allows, and it then resumes on the same grid.
  bit tck_stopped = 1'b0;

  initial begin
    tap_tck = 1'b0;
    #7.3;
    forever begin
      #(TCK_PERIOD / 2.0);
      if (tap_tck || !tck_stopped)
        tap_tck = ~tap_tck;
    end
  end

  longint cycle = 0;

  always @(posedge clk)
    cycle <= cycle + 1;

  // The bench drives on the falling edge of clk and samples a quarter period
  // later, so the values it reads are those of the next rising edge. Sampling
  // at the rising edge itself races with the delta-delayed gated clocks.
  task automatic settle();
    #(period_ns / 4.0);
  endtask

  // $realtime is read into a real first, because a cast of it in Verilator gives whole ns.
  function automatic bit at_falling_edge();
    real now_ns = $realtime;
    longint now_ps = longint'(now_ns * 1000.0);
    longint period_ps = longint'(period_ns * 1000.0);
    return clk === 1'b0 && now_ps % period_ps == 0;
  endfunction

  task automatic align();
    if (!at_falling_edge())
      @(negedge clk);
  endtask

  // RESET SYNCHRONIZER REFERENCE
  // rst_n is taken through two clk stages, so the internal reset asserts and
  // releases at the second rising edge that sees the change. The bench never
  // moves rst_n in the time step of a rising edge.
  logic reset_stage1 = 1'b0;
  logic reset_stage2 = 1'b0;

  always @(posedge clk) begin
    reset_stage1 <= rst_n;
    reset_stage2 <= reset_stage1;
  end

  // at a sample point: asserted in this cycle, or from the coming edge on
  function automatic bit internal_reset_now();
    return reset_stage2 !== 1'b1;
  endfunction

  function automatic bit internal_reset_ahead();
    return reset_stage1 !== 1'b1;
  endfunction

  // From a random start the outputs mean nothing until the internal reset has asserted once. The
  // reference stages start at 0, so they count only from the third edge.
  bit reset_acted = 1'b0;
  int start_edges = 0;

  always @(posedge clk) begin
    if (start_edges >= 2 && reset_stage2 === 1'b0)
      reset_acted <= 1'b1;
    if (start_edges < 2)
      start_edges <= start_edges + 1;
  end

  // The design's own assertions hold only once its reset has acted, so from a random start they
  // stay off until then.
  initial
    $assertoff;

  always @(posedge reset_acted)
    $asserton;

  // BOOKKEEPING
  int  errors = 0;
  bit  judging = 1'b0;
  string test_name;

  int printed = 0;

  function automatic void fail(string message);
    errors++;
    printed++;
    if (printed <= 40)
      $display("ERROR at %0t ps, cycle %0d: %s", $time, cycle, message);
  endfunction

  // failures of the test's own steps, without the monitors that judge every tile and cycle
  int weight_checks = 0;
  int weight_misses = 0;
  int between_edge_misses = 0;

  function automatic int test_errors();
    return errors - weight_misses - between_edge_misses;
  endfunction

  // the first few misses of a monitor are printed, the rest only counted
  function automatic void monitor_miss(inout int misses, input string message);
    misses++;
    if (misses <= 4)
      fail(message);
    else
      errors++;
  endfunction

  int rs_compared = 0;
  int oc_compared = 0;

  task automatic finish_bench();
    $display("%0d cycles, %0d rs beats and %0d oc beats compared with the model", cycle,
             rs_compared, oc_compared);
    $display("R5 output weight checked on %0d tiles, %0d wrong", weight_checks, weight_misses);
    if (between_edge_misses != 0)
      $display("R3 clk-domain outputs changed between edges in %0d cycles", between_edge_misses);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors in test %s", errors, test_name);
    $finish;
  endtask

  // CASE DATA
  logic [255:0] in_mem [0:MAX_IN-1];
  logic [255:0] rs_mem [0:MAX_RS-1];
  logic [63:0]  oc_mem [0:MAX_OC-1];
  logic [31:0]  info   [0:MAX_INFO-1];
  int tile_count = 0;
  int segment_count = 0;

  task automatic load_case(string name);
    string folder = {"tests/cases/", name, "/"};
    for (int index = 0; index < MAX_INFO; index++)
      info[index] = '0;
    $readmemh({folder, "info.hex"}, info);
    $readmemh({folder, "in.hex"}, in_mem);
    $readmemh({folder, "rs.hex"}, rs_mem);
    $readmemh({folder, "oc.hex"}, oc_mem);
    tile_count = int'(info[0]);
    segment_count = int'(info[1]);
    if (tile_count == 0 || tile_count > MAX_TILES || segment_count == 0
        || info[2] != tile_count * TILE_BEATS || info[3] != tile_count * ROWS
        || info[4] != tile_count * CELLS) begin
      fail($sformatf("case %s is missing or does not match CELLS = %0d", name, CELLS));
      finish_bench();
    end
    $display("case %s: %0d tiles in %0d segments", name, tile_count, segment_count);
  endtask

  function automatic logic [31:0] segment_word(int segment, int field);
    return info[8 + 8 * segment + field];
  endfunction

  function automatic logic [31:0] tile_word(int tile, int field);
    if (tile < 0 || tile >= tile_count)
      return '0;
    return info[8 + 8 * segment_count + 4 * tile + field];
  endfunction

  function automatic int tile_flags(int tile);
    return int'(tile_word(tile, 0));
  endfunction

  function automatic int tile_kind(int tile);
    return int'(tile_word(tile, 1));
  endfunction

  function automatic string kind_name(int kind);
    case (kind)
      0:  return "random";
      1:  return "likelihood 1 low, 3 high";
      2:  return "likelihood 3 low, 1 high";
      3:  return "weight in the last quarter";
      4:  return "one heavy cell";
      5:  return "forced conflicts";
      6:  return "full rate after conflicts";
      7:  return "last beats in low cells";
      8:  return "rs_ready toggled at the boundary";
      9:  return "all particles in one cell";
      10: return "all particles leave the tile";
      11: return "all weights 0";
      12: return "all likelihoods 0";
      13: return "W = 700";
      14: return "W = 2047";
      15: return "largest weights";
      16: return "W = 1, one particle";
      17: return "conflict-free identity";
      18: return "sorted halves with conflicts";
      19: return "bank pile-up";
      20: return "workload frame";
      21: return "sorted, weight in beats 192 to 255";
      22: return "beats in no cell order, weight in beats 192 to 255";
      23: return "oc_ready held across the next snapshot";
      24: return "w 1000 and L 0x8000";
      25: return "fed-back frame";
      26: return "pile-up left by bank spreading";
      27: return "w * L just above a multiple of 4096";
      default: return "unknown";
    endcase
  endfunction

  function automatic string kind_review(int kind);
    case (kind)
      1, 2, 3, 4:                return "DR1";
      5, 6, 26:                  return "DR2";
      7:                         return "DR3";
      8:                         return "DR4";
      9, 10, 11, 12, 13, 14, 15: return "DR5";
      21, 22:                    return "R1";
      23:                        return "R2";
      24, 25, 27:                return "R5";
      default:                   return "";
    endcase
  endfunction

  // TIMES OF EACH TILE
  longint in_first_cycle [MAX_TILES];
  longint in_last_cycle  [MAX_TILES];
  longint rs_first_cycle [MAX_TILES];
  longint rs_last_cycle  [MAX_TILES];
  int     tile_errors    [MAX_TILES];
  longint last_progress = 0;

  function automatic void clear_tile_times();
    for (int tile = 0; tile < MAX_TILES; tile++) begin
      in_first_cycle[tile] = -1;
      in_last_cycle[tile] = -1;
      rs_first_cycle[tile] = -1;
      rs_last_cycle[tile] = -1;
      tile_errors[tile] = 0;
    end
  endfunction

  // WEST STREAM SOURCE
  int in_next = 0;
  int in_end = 0;
  bit in_random = 1'b0;
  bit stop_at_reset = 1'b0;

  int gapped_beat = -1;

  function automatic bit in_gap(int beat);
    int flags = tile_flags(beat / TILE_BEATS);
    int position = beat % TILE_BEATS;
    if (in_random && $urandom_range(99) < 35)
      return 1'b1;
    if ((flags & PARTICLE_GAP) != 0 && position == HEADER_BEATS && gapped_beat != beat) begin
      gapped_beat = beat;
      return 1'b1;
    end
    if ((flags & IN_GAPS) != 0 && $urandom_range(99) < 30)
      return 1'b1;
    if ((flags & IN_BOUNDARY) != 0 && (position < 2 || position == HEADER_BEATS
                                       || position >= TILE_BEATS - 2))
      return $urandom_range(99) < 60;
    return 1'b0;
  endfunction

  bit in_moves = 1'b0;

  always @(negedge clk) begin
    int beat;
    beat = in_next;
    if (in_moves) begin
      if (beat % TILE_BEATS == 0)
        in_first_cycle[beat / TILE_BEATS] = cycle;
      if (beat % TILE_BEATS == TILE_BEATS - 1)
        in_last_cycle[beat / TILE_BEATS] = cycle;
      beat++;
      last_progress = cycle;
    end
    // the internal reset discards the tile in flight, so every stream starts again
    if (internal_reset_now())
      beat = 0;
    in_next = beat;
    if (beat < in_end && !in_gap(beat)) begin
      in_valid = 1'b1;
      in_data = in_mem[beat];
    end else begin
      in_valid = 1'b0;
      in_data = {8{$urandom}};
    end
    settle();
    in_moves = in_valid === 1'b1 && in_ready === 1'b1;
  end

  // OUTPUT WEIGHT
  // Every particle of a tile carries (W + 512) >> 10, or 1 where that is 0 and
  // W > 0. W is summed from the masses on the tile's own occupancy beats, so
  // the check does not rest on the model.
  logic [15:0] rs_weight       [MAX_TILES];
  bit          rs_weight_mixed [MAX_TILES];
  bit          rs_tile_done    [MAX_TILES];
  longint      oc_mass         [MAX_TILES];
  bit          oc_tile_done    [MAX_TILES];
  bit          weight_checked  [MAX_TILES];

  function automatic logic [15:0] output_weight(longint total);
    longint rounded = (total + 512) >> 10;
    if (total == 0)
      return 16'd0;
    return rounded == 0 ? 16'd1 : 16'(rounded);
  endfunction

  function automatic void check_output_weight(int tile);
    if (!rs_tile_done[tile] || !oc_tile_done[tile] || weight_checked[tile])
      return;
    weight_checked[tile] = 1'b1;
    weight_checks++;
    if (rs_weight_mixed[tile])
      monitor_miss(weight_misses, $sformatf("R5 tile %0d: the particles carry different weights",
                                            tile));
    else if (rs_weight[tile] !== output_weight(oc_mass[tile]))
      monitor_miss(weight_misses, $sformatf("R5 tile %0d: output weight %0d, expected %0d for W %0d",
                                            tile, rs_weight[tile], output_weight(oc_mass[tile]),
                                            oc_mass[tile]));
  endfunction

  // RESAMPLED PARTICLE SINK
  int rs_next = 0;
  int rs_end = 0;
  bit rs_random = 1'b0;
  bit rs_hold = 1'b0;
  bit rs_toggle = 1'b0;

  function automatic bit rs_ready_next(int beat);
    int flags = tile_flags(beat / ROWS);
    int position = beat % ROWS;
    if (rs_hold)
      return 1'b0;
    if (rs_random || (flags & RS_STALLS) != 0)
      return $urandom_range(99) >= 30;
    if ((flags & RS_BOUNDARY) != 0 && (position < 16 || position >= ROWS - 16))
      return rs_toggle;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    int beat;
    beat = rs_next;
    rs_ready = rs_ready_next(beat);
    rs_toggle = ~rs_toggle;
    settle();
    if (reset_acted && rs_valid === 1'b1 && rs_ready === 1'b1) begin
      if (beat >= rs_end) begin
        fail($sformatf("rs beat %0d was not expected", beat));
      end else begin
        int tile;
        tile = beat / ROWS;
        rs_compared++;
        if (beat % ROWS == 0)
          rs_first_cycle[tile] = cycle;
        if (beat % ROWS == ROWS - 1)
          rs_last_cycle[tile] = cycle;
        for (int lane = 0; lane < 4; lane++) begin
          logic [15:0] weight;
          weight = rs_data[64*lane+48 +: 16];
          if (beat % ROWS == 0 && lane == 0)
            rs_weight[tile] = weight;
          else if (weight !== rs_weight[tile])
            rs_weight_mixed[tile] = 1'b1;
          if (rs_data[64*lane +: 64] !== rs_mem[beat][64*lane +: 64]) begin
            tile_errors[tile]++;
            fail($sformatf("rs tile %0d beat %0d particle %0d: expected %016h, got %016h",
                           tile, beat % ROWS, lane, rs_mem[beat][64*lane +: 64],
                           rs_data[64*lane +: 64]));
          end
        end
        if (beat % ROWS == ROWS - 1) begin
          rs_tile_done[tile] = 1'b1;
          check_output_weight(tile);
        end
      end
      beat++;
      last_progress = cycle;
    end
    // a beat taken at the edge that asserts the internal reset is an ordinary transfer
    if (internal_reset_ahead()) begin
      beat = 0;
      for (int tile = 0; tile < MAX_TILES; tile++) begin
        rs_tile_done[tile] = 1'b0;
        rs_weight_mixed[tile] = 1'b0;
        weight_checked[tile] = 1'b0;
      end
    end
    rs_next = beat;
  end

  // OCCUPANCY SINK
  int oc_next = 0;
  int oc_end = 0;
  bit oc_random = 1'b0;
  bit oc_hold = 1'b0;

  function automatic int hold_end(int tile);
    int end_cycle = tile_flags(tile) >>> HOLD_END_SHIFT;
    return end_cycle == 0 ? OC_HOLD_LAST : end_cycle;
  endfunction

  // A tile flagged OC_HOLD holds oc_ready low from edge 8 after its last input
  // beat to its hold end, whatever the occupancy stream is sending then.
  function automatic bit oc_ready_next(int beat);
    int flags = tile_flags(beat / CELLS);
    if (oc_hold)
      return 1'b0;
    for (int tile = 0; tile < tile_count; tile++)
      if ((tile_flags(tile) & OC_HOLD) != 0 && in_last_cycle[tile] >= 0
          && cycle - in_last_cycle[tile] >= OC_HOLD_FIRST - 1
          && cycle - in_last_cycle[tile] <= hold_end(tile) - 1)
        return 1'b0;
    if (oc_random || (flags & OC_STALLS) != 0)
      return $urandom_range(99) >= 40;
    return 1'b1;
  endfunction

  always @(negedge clk) begin
    int beat;
    beat = oc_next;
    oc_ready = oc_ready_next(beat);
    settle();
    if (reset_acted && oc_valid === 1'b1 && oc_ready === 1'b1) begin
      if (beat >= oc_end) begin
        fail($sformatf("oc beat %0d was not expected", beat));
      end else begin
        oc_compared++;
        oc_mass[beat / CELLS] += longint'(oc_data[25:0]);
        if (beat % CELLS == CELLS - 1) begin
          oc_tile_done[beat / CELLS] = 1'b1;
          check_output_weight(beat / CELLS);
        end
        if (oc_data !== oc_mem[beat]) begin
          tile_errors[beat / CELLS]++;
          fail($sformatf("oc tile %0d cell %0d: expected mass %0d count %0d cell %0d tile %0d, got mass %0d count %0d cell %0d tile %0d (%016h)",
                         beat / CELLS, beat % CELLS,
                         oc_mem[beat][25:0], oc_mem[beat][36:26], oc_mem[beat][47:40], oc_mem[beat][63:48],
                         oc_data[25:0], oc_data[36:26], oc_data[47:40], oc_data[63:48], oc_data));
        end
      end
      beat++;
      last_progress = cycle;
    end
    if (internal_reset_ahead()) begin
      beat = 0;
      for (int tile = 0; tile < MAX_TILES; tile++) begin
        oc_mass[tile] = 0;
        oc_tile_done[tile] = 1'b0;
      end
    end
    oc_next = beat;
  end

  // RESET AND PROTOCOL MONITORS
  int edges_since_release = 0;

  always @(posedge clk) begin
    if (rst_n !== 1'b1)
      edges_since_release <= 0;
    else if (edges_since_release < 1000)
      edges_since_release <= edges_since_release + 1;
  end

  always @(negedge clk) begin
    settle();
    if (judging && internal_reset_now()) begin
      if (in_ready !== 1'b0)
        fail($sformatf("in_ready is not low during the internal reset (rst_n %b, %0d edges after its release)", rst_n, edges_since_release));
      if (rs_valid !== 1'b0)
        fail($sformatf("rs_valid is not low during the internal reset (rst_n %b, %0d edges after its release)", rst_n, edges_since_release));
      if (oc_valid !== 1'b0)
        fail($sformatf("oc_valid is not low during the internal reset (rst_n %b, %0d edges after its release)", rst_n, edges_since_release));
    end
  end

  // AHB-LITE THROUGH RESET
  // Outside the internal reset every data phase ends at once with OKAY. A NONSEQ or SEQ data phase
  // in a cycle of the internal reset waits one cycle; it then completes with OKAY where the reset
  // ended with that cycle, and otherwise ends with the two-cycle ERROR response. This is judged from
  // the second cycle of the first internal reset on, random start included, so it does not wait for
  // judging: in the first cycle the response flops may still hold their power-up state.
  int reset_ready_misses = 0;
  int acted_edges = 0;

  always @(posedge clk)
    if (reset_acted && acted_edges < 2)
      acted_edges <= acted_edges + 1;

  int wait_states = 0;
  bit ahb_was_wait = 1'b0;
  bit ahb_was_error_first = 1'b0;

  always @(negedge clk) begin
    bit wait_state;
    bit error_first;
    bit error_second;
    string problem;
    settle();
    wait_state = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0;
    error_first = ahb_hreadyout === 1'b0 && ahb_hresp === 1'b1;
    error_second = ahb_hreadyout === 1'b1 && ahb_hresp === 1'b1;
    problem = "";
    if ((^{ahb_hreadyout, ahb_hresp}) === 1'bx)
      problem = "unknown response";
    else if (ahb_was_error_first && !error_second)
      problem = "first ERROR cycle not followed by the second";
    else if (error_second && !ahb_was_error_first)
      problem = "second ERROR cycle without the first";
    else if (error_first && !(ahb_was_wait && internal_reset_now()))
      problem = "ERROR response that does not follow a wait state in the internal reset";
    else if (wait_state && !internal_reset_now())
      problem = "wait state outside the internal reset";
    else if (wait_state && ahb_was_wait)
      problem = "second wait state in a row";
    else if (ahb_hreadyout === 1'b1 && ahb_hresp === 1'b0 && ahb_was_wait && internal_reset_now())
      problem = "data phase completed with OKAY in the internal reset";
    if (acted_edges >= 2 && problem != "") begin
      reset_ready_misses++;
      if (reset_ready_misses <= 8)
        fail($sformatf("AHB-Lite: %s: ahb_hreadyout %b, ahb_hresp %b (rst_n %b, %0d edges after its release)",
                       problem, ahb_hreadyout, ahb_hresp, rst_n, edges_since_release));
      else
        errors++;
    end
    ahb_was_wait = wait_state;
    ahb_was_error_first = error_first;
    if (ahb_hreadyout === 1'b0)
      wait_states++;
  end

  // OUTPUT STREAM PROTOCOL
  // A beat offered and not taken stays, unchanged, until it moves. Only a reset
  // may withdraw it.
  bit           rs_held = 1'b0;
  logic [255:0] rs_held_data;
  bit           oc_held = 1'b0;
  logic [63:0]  oc_held_data;

  always @(negedge clk) begin
    bit in_reset;
    settle();
    in_reset = rst_n !== 1'b1 || internal_reset_now();
    if (judging && !in_reset && rs_held && (rs_valid !== 1'b1 || rs_data !== rs_held_data))
      fail($sformatf("rs beat %0d %0s while rs_ready was low", rs_next,
                     rs_valid !== 1'b1 ? "was withdrawn" : "changed"));
    if (judging && !in_reset && oc_held && (oc_valid !== 1'b1 || oc_data !== oc_held_data))
      fail($sformatf("oc beat %0d %0s while oc_ready was low", oc_next,
                     oc_valid !== 1'b1 ? "was withdrawn" : "changed"));
    rs_held = !in_reset && rs_valid === 1'b1 && rs_ready !== 1'b1;
    rs_held_data = rs_data;
    oc_held = !in_reset && oc_valid === 1'b1 && oc_ready !== 1'b1;
    oc_held_data = oc_data;
  end

  // CLK-DOMAIN OUTPUTS BETWEEN EDGES
  // Every clk-domain output may change just after a rising edge of clk and
  // nowhere else, whatever rst_n does in between.
  typedef struct packed {
    logic         in_ready;
    logic         rs_valid;
    logic         oc_valid;
    logic         hreadyout;
    logic         hresp;
    logic [31:0]  hrdata;
    logic [63:0]  oc_data;
    logic [255:0] rs_data;
  } port_state_t;

  function automatic port_state_t port_state();
    port_state_t state;
    state.in_ready = in_ready;
    state.rs_valid = rs_valid;
    state.oc_valid = oc_valid;
    state.hreadyout = ahb_hreadyout;
    state.hresp = ahb_hresp;
    state.hrdata = ahb_hrdata;
    state.oc_data = oc_data;
    state.rs_data = rs_data;
    return state;
  endfunction

  function automatic string port_changes(port_state_t first, port_state_t second);
    string names = "";
    if (first.in_ready !== second.in_ready)
      names = {names, " in_ready"};
    if (first.rs_valid !== second.rs_valid)
      names = {names, " rs_valid"};
    if (first.oc_valid !== second.oc_valid)
      names = {names, " oc_valid"};
    if (first.hreadyout !== second.hreadyout)
      names = {names, " ahb_hreadyout"};
    if (first.hresp !== second.hresp)
      names = {names, " ahb_hresp"};
    if (first.hrdata !== second.hrdata)
      names = {names, " ahb_hrdata"};
    if (first.oc_data !== second.oc_data)
      names = {names, " oc_data"};
    if (first.rs_data !== second.rs_data)
      names = {names, " rs_data"};
    return names;
  endfunction

  always @(posedge clk) begin
    port_state_t early;
    port_state_t late;
    #(period_ns / 16.0);
    early = port_state();
    #(period_ns * 7.0 / 8.0);
    late = port_state();
    if (judging && early !== late)
      monitor_miss(between_edge_misses,
                   $sformatf("R3 clk-domain outputs changed between clk edges (rst_n %b):%s", rst_n,
                             port_changes(early, late)));
  end

  // TDO changes on the falling edge of tck only
  always @(posedge tap_tck) begin
    logic previous_tdo;
    previous_tdo = tap_tdo;
    #1;
    if (judging && tap_trst_n === 1'b1 && tap_tdo !== previous_tdo)
      fail("tap_tdo changed after a rising edge of tck");
  end

  // Without conflicts, BIST or reset, and with both outputs ready, none of the
  // reasons for in_ready to fall applies, whatever gaps the source leaves.
  bit ready_expected = 1'b0;

  always @(negedge clk) begin
    settle();
    if (judging && ready_expected && in_next < in_end && in_ready !== 1'b1)
      fail($sformatf("in_ready is low before input beat %0d of a conflict-free stream", in_next));
  end

  // stream watchdog
  bit streaming = 1'b0;

  // Beats up to the edge that asserts the internal reset are ordinary beats, so
  // a stop asked for with rst_n waits for that edge.
  always @(negedge clk)
    if (stop_at_reset && internal_reset_now()) begin
      in_end = 0;
      rs_end = 0;
      oc_end = 0;
      streaming = 1'b0;
      stop_at_reset = 1'b0;
    end

  always @(posedge clk) begin
    if (streaming && (in_next < in_end || rs_next < rs_end || oc_next < oc_end)
        && cycle - last_progress > STALL_LIMIT) begin
      fail($sformatf("no stream progress for %0d cycles: in %0d/%0d rs %0d/%0d oc %0d/%0d",
                     STALL_LIMIT, in_next, in_end, rs_next, rs_end, oc_next, oc_end));
      finish_bench();
    end
  end

  // AHB-LITE MASTER
  bit hready_low = 1'b0;

  // single subordinate, so HREADY is its own HREADYOUT unless a test holds it low
  assign ahb_hready = ahb_hreadyout && !hready_low;

  typedef struct {
    bit          write;
    logic [11:0] address;
    logic [31:0] data;
    logic [2:0]  size;
    logic [1:0]  trans;
    bit          select;
  } transfer_t;

  function automatic transfer_t transfer(bit write, logic [11:0] address, logic [31:0] data = '0);
    transfer_t item;
    item.write = write;
    item.address = address;
    item.data = data;
    item.size = 3'b010;
    item.trans = 2'b10;
    item.select = 1'b1;
    return item;
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_haddr = 12'h0;
    ahb_hsize = 3'b010;
  endtask

  // wait for the rising edge that takes what is on the bus, and return at the next falling edge
  logic ahb_last_response;

  task automatic ahb_wait_ready(output logic [31:0] data);
    settle();
    while (ahb_hready !== 1'b1) begin
      @(negedge clk);
      settle();
    end
    data = ahb_hrdata;
    ahb_last_response = ahb_hresp;
    @(negedge clk);
  endtask

  // Pipelined transfers: each edge with HREADY high ends one data phase and takes the next address.
  // The master goes on after an ERROR response, as AHB-Lite allows. The responses of the last
  // sequence are kept, 1 for ERROR.
  logic ahb_responses[$];

  task automatic ahb_sequence(input transfer_t items[$], output logic [31:0] read_data[$]);
    logic [31:0] data;
    read_data = {};
    ahb_responses = {};
    align();
    for (int index = 0; index <= items.size(); index++) begin
      if (index < items.size()) begin
        ahb_hsel = items[index].select;
        ahb_htrans = items[index].trans;
        ahb_haddr = items[index].address;
        ahb_hwrite = items[index].write;
        ahb_hsize = items[index].size;
      end else begin
        ahb_idle();
      end
      if (index > 0)
        ahb_hwdata = items[index-1].write ? items[index-1].data : $urandom;
      ahb_wait_ready(data);
      if (index > 0) begin
        read_data.push_back(data);
        ahb_responses.push_back(ahb_last_response);
      end
    end
  endtask

  task automatic ahb_write(logic [11:0] address, logic [31:0] data);
    transfer_t items[$];
    logic [31:0] read_data[$];
    items.push_back(transfer(1'b1, address, data));
    ahb_sequence(items, read_data);
  endtask

  task automatic ahb_read(input logic [11:0] address, output logic [31:0] data);
    transfer_t items[$];
    logic [31:0] read_data[$];
    items.push_back(transfer(1'b0, address));
    ahb_sequence(items, read_data);
    data = read_data[0];
  endtask

  task automatic expect_register(string what, logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    ahb_read(address, data);
    if (data !== value)
      fail($sformatf("%s: register 0x%03h reads %08h, expected %08h", what, address, data, value));
  endtask

  // Reads one register every cycle for a number of cycles, or until it matches.
  task automatic ahb_watch(input logic [11:0] address, input int limit, input logic [31:0] mask,
                           input logic [31:0] value, input bit stop_on_match,
                           output logic [31:0] samples[$], output longint match_cycle);
    logic [31:0] data;
    samples = {};
    match_cycle = -1;
    align();
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = address;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
    ahb_wait_ready(data);
    for (int count = 0; count < limit; count++) begin
      ahb_wait_ready(data);
      samples.push_back(data);
      if (match_cycle < 0 && (data & mask) == value) begin
        match_cycle = cycle;
        if (stop_on_match)
          break;
      end
    end
    ahb_idle();
    ahb_wait_ready(data);
  endtask

  // a run that has been requested: busy first, then done
  task automatic wait_mbist_run(input string what, output logic [31:0] samples[$], output longint done);
    logic [31:0] busy_samples[$];
    longint busy;
    ahb_watch(REG_MBIST_STATUS, 300, MBIST_BUSY, MBIST_BUSY, 1'b1, busy_samples, busy);
    ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, done);
    foreach (busy_samples[index])
      samples.push_front(busy_samples[busy_samples.size() - 1 - index]);
    if (busy < 0 || done < 0)
      fail($sformatf("%s: BIST %0s", what, busy < 0 ? "never busy" : "not done after 4000 cycles"));
  endtask

  function automatic int rising_count(logic [31:0] samples[$], logic [31:0] mask);
    int count = 0;
    bit previous = 1'b0;
    foreach (samples[index]) begin
      if ((samples[index] & mask) != 0 && !previous)
        count++;
      previous = (samples[index] & mask) != 0;
    end
    return count;
  endfunction

  // TAP MASTER
  longint tap_update_cycle = 0;
  event tap_updated;

  task automatic tap_clock(input bit tms, input bit tdi, output bit tdo);
    @(negedge tap_tck);
    tap_tms = tms;
    tap_tdi = tdi;
    @(posedge tap_tck);
    tdo = tap_tdo;
  endtask

  // one step outside Shift-IR and Shift-DR, where TDO must be low
  task automatic tap_move(bit tms);
    bit tdo;
    tap_clock(tms, 1'b0, tdo);
    if (judging && tdo !== 1'b0)
      fail("tap_tdo is not low outside the shift states");
  endtask

  // from any state; the first step may still be in a shift state
  task automatic tap_reset_by_tms();
    bit tdo;
    tap_clock(1'b1, 1'b0, tdo);
    repeat (4)
      tap_move(1'b1);
    tap_move(1'b0);
  endtask

  // from Run-Test/Idle back to Run-Test/Idle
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

  // scans that go from Capture straight to Exit1 and Update, with no shift
  task automatic tap_empty_dr();
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_empty_ir();
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
  endtask

  task automatic tap_instruction(logic [3:0] code);
    logic [3:0] captured;
    tap_ir(code, captured);
    if (captured !== 4'b0001)
      fail($sformatf("instruction capture reads %b, expected 0001", captured));
  endtask

  task automatic tap_dr(input logic [63:0] data, input int length, output logic [63:0] captured);
    bit tdo;
    captured = '0;
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    for (int index = 0; index < length; index++) begin
      tap_clock(index == length - 1, data[index], tdo);
      captured[index] = tdo;
    end
    tap_move(1'b1);
    tap_update_cycle = cycle;
    -> tap_updated;
    tap_move(1'b0);
  endtask

  task automatic tap_expect_idcode(string what);
    logic [63:0] captured;
    tap_dr(64'hFFFF_FFFF, 32, captured);
    if (captured[31:0] !== IDCODE)
      fail($sformatf("%s: IDCODE reads %08h, expected %08h", what, captured[31:0], IDCODE));
  endtask

  task automatic tap_expect_bypass(string what);
    logic [63:0] captured;
    logic [15:0] pattern = 16'hB5C3;
    tap_dr({48'h0, pattern}, 17, captured);
    if (captured[16:0] !== {pattern, 1'b0})
      fail($sformatf("%s: bypass returned %05h for %04h, expected a 1-bit delay", what,
                     captured[16:0], pattern));
  endtask

  task automatic tap_mbist_status(output logic [14:0] status);
    logic [63:0] captured;
    tap_instruction(IR_MBIST_STATUS);
    tap_dr('0, 15, captured);
    status = captured[14:0];
  endtask

  task automatic tap_request_mbist(bit load_instruction = 1'b1);
    logic [63:0] captured;
    if (load_instruction)
      tap_instruction(IR_MBIST_CTRL);
    tap_dr(64'h1, 1, captured);
    if (captured[0] !== 1'b0)
      fail("MBIST_CTRL capture is not 0");
  endtask

  // RESETS
  // Without keep, the streams stop until the test releases tiles again.
  // rst_n falls an eighth of a period after a falling clock edge and stays low
  // for exactly the given number of periods.
  realtime rst_fall_time = 0.0;
  realtime rst_rise_time = 0.0;

  task automatic pulse_rst_n(int cycles, bit keep = 1'b0);
    @(negedge clk);
    #(period_ns / 8.0);
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    stop_at_reset = !keep;
    #(cycles * period_ns);
    rst_n = 1'b1;
    rst_rise_time = $realtime;
  endtask

  task automatic pulse_trst_n(real length_ns);
    tap_trst_n = 1'b0;
    #(length_ns);
    tap_trst_n = 1'b1;
  endtask

  task automatic wait_internal_reset();
    while (rst_n !== 1'b1 || edges_since_release < 3)
      @(posedge clk);
  endtask

  // POWER-UP
  // The AHB-Lite inputs start with a transfer on them, as a master that is itself coming out of
  // reset may show, and keep it for the first two clk edges. The address register has then taken or
  // held it by the time the internal reset asserts. The master is idle for the rest of the reset,
  // which lasts the minimum length. tap_trst_n stays low past the clk-domain checks.
  function automatic transfer_t power_up_transfer();
    transfer_t item = transfer($urandom_range(3) != 0, 12'(4 * $urandom_range(7)), $urandom | 32'h1);
    item.trans = $urandom_range(1) == 0 ? 2'b10 : 2'b11;
    item.size = 3'($urandom_range(2));
    return item;
  endfunction

  task automatic check_power_up(transfer_t bus);
    logic [31:0] reset_values[8] = '{ID_VALUE, PREDICT_RESET, SEED_RESET, 32'h0, 32'h0, 32'h0, 32'h0, 32'h0};
    transfer_t items[$];
    logic [31:0] read_data[$];
    logic [31:0] samples[$];
    longint found;
    int errors_before = test_errors();
    string what = $sformatf("power-up with a %0s of 0x%03h (data %08h) on the bus",
                            bus.write ? "write" : "read", bus.address, bus.data);

    for (int index = 0; index < 8; index++)
      items.push_back(transfer(1'b0, 12'(4 * index)));
    ahb_sequence(items, read_data);
    foreach (read_data[index])
      if (read_data[index] !== reset_values[index])
        fail($sformatf("%s: register 0x%03h reads %08h, expected its reset value %08h", what,
                       4 * index, read_data[index], reset_values[index]));

    // a start would show as busy within a few cycles
    ahb_watch(REG_MBIST_STATUS, 64, 32'h0, 32'h1, 1'b0, samples, found);
    foreach (samples[index])
      if (samples[index] !== 32'h0) begin
        fail($sformatf("%s: MBIST_STATUS reads %08h, so a BIST run started", what, samples[index]));
        break;
      end
    if (in_ready !== 1'b1)
      fail($sformatf("%s: in_ready is low after the reset", what));
    if (test_errors() == errors_before && reset_ready_misses == 0)
      $display("power-up check passed: %s, rst_n of %0d cycles, every register at its reset value and no BIST run",
               what, RESET_CYCLES);
  endtask

  task automatic power_up();
    transfer_t bus;
    rst_n = 1'b0;
    // In silicon a low tap_trst_n resets the TAP at once. In simulation its asynchronous reset acts
    // on a falling edge, which a random start at 0 would not give, so tap_trst_n falls 10 ps in.
    tap_trst_n = 1'b1;
    #0.01;
    tap_trst_n = 1'b0;
    in_valid = 1'b0;
    in_data = '0;
    rs_ready = 1'b0;
    oc_ready = 1'b0;
    bus = power_up_transfer();
    ahb_hsel = bus.select;
    ahb_haddr = bus.address;
    ahb_htrans = bus.trans;
    ahb_hwrite = bus.write;
    ahb_hsize = bus.size;
    ahb_hwdata = bus.data;
    tap_tms = 1'b1;
    tap_tdi = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    clear_tile_times();
    repeat (2) @(negedge clk);
    ahb_idle();
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    wait_internal_reset();
    judging = 1'b1;
    check_power_up(bus);

    @(negedge tap_tck);
    tap_trst_n = 1'b1;
    tap_move(1'b0);
  endtask

  // STREAMING OF CASE SEGMENTS
  task automatic release_tiles(int first, int count);
    stop_at_reset = 1'b0;
    in_end = (first + count) * TILE_BEATS;
    rs_end = (first + count) * ROWS;
    oc_end = (first + count) * CELLS;
    last_progress = cycle;
    streaming = 1'b1;
  endtask

  task automatic wait_streams_done();
    while (in_next < in_end || rs_next < rs_end || oc_next < oc_end)
      @(posedge clk);
    repeat (4) @(posedge clk);
    if (rs_valid === 1'b1 || oc_valid === 1'b1)
      fail("output valid after the last expected beat");
  endtask

  task automatic wait_not_in_flight();
    logic [31:0] samples[$];
    longint found;
    ahb_watch(REG_STATUS, 64, 32'h1, 32'h0, 1'b1, samples, found);
    if (found < 0)
      fail("STATUS[0] stays 1 after the last beats have left");
  endtask

  task automatic run_segment(int segment);
    int first = int'(segment_word(segment, 3));
    int count = int'(segment_word(segment, 4));
    if ((segment_word(segment, 2) & WRITE_REGISTERS) != 0) begin
      ahb_write(REG_PREDICT, segment_word(segment, 0));
      ahb_write(REG_SEED, segment_word(segment, 1));
      expect_register("PREDICT", REG_PREDICT, segment_word(segment, 0));
    end
    ahb_write(REG_CONFLICTS, 32'h0);
    release_tiles(first, count);
    wait_streams_done();
    wait_not_in_flight();
    expect_register($sformatf("CONFLICTS after segment %0d", segment), REG_CONFLICTS,
                    segment_word(segment, 5));
    expect_register($sformatf("TILES after segment %0d", segment), REG_TILES,
                    first + count);
  endtask

  task automatic run_case();
    for (int segment = 0; segment < segment_count; segment++)
      run_segment(segment);
  endtask

  task automatic report_reviews();
    for (int tile = 0; tile < tile_count; tile++) begin
      string review = kind_review(tile_kind(tile));
      if (review == "")
        continue;
      if (tile_errors[tile] == 0 && rs_last_cycle[tile] >= 0)
        $display("%s check passed: tile %0d (%s, W %0d, %0d conflicts) matches the model",
                 review, tile, kind_name(tile_kind(tile)), tile_word(tile, 2), tile_word(tile, 3));
      else
        fail($sformatf("%s check failed: tile %0d (%s)", review, tile, kind_name(tile_kind(tile))));
    end
  endtask

  function automatic longint latency_of(int tile);
    return rs_first_cycle[tile] - in_last_cycle[tile];
  endfunction

  // mean interval between tile starts over tiles first..last, rounded up
  function automatic int mean_period(longint starts[MAX_TILES], int first, int last);
    longint span = starts[last] - starts[first];
    int intervals = last - first;
    return int'((span + intervals - 1) / intervals);
  endfunction

  // RUN: WORKLOAD
  task automatic run_workload();
    logic [31:0] conflicts;
    int first = 4;
    int last;
    int in_period;
    int rs_period;
    int tile_period;
    load_case("workload");
    power_up();
    run_case();
    last = tile_count - 1;
    for (int tile = 0; tile < tile_count; tile++)
      $display("tile %0d: start %0d, last input %0d, first rs %0d, latency %0d, %0d conflicts",
               tile, in_first_cycle[tile], in_last_cycle[tile], rs_first_cycle[tile],
               latency_of(tile), tile_word(tile, 3));
    in_period = mean_period(in_first_cycle, first, last);
    rs_period = int'((2 * (rs_first_cycle[last] - rs_first_cycle[first]) + last - first)
                     / (2 * (last - first)));
    $display("tile period over tiles %0d to %0d: %0d cycles between input starts, %0.1f between first rs beats",
             first, last, in_period,
             real'(rs_first_cycle[last] - rs_first_cycle[first]) / real'(last - first));

    // A short run can take its input at full rate while the output falls
    // behind, so the sustained figure is the slower of the two streams. The
    // output's mean is rounded to the nearest cycle, because router backlog
    // moves single first beats by a few cycles without slowing the stream.
    tile_period = in_period > rs_period ? in_period : rs_period;
    ahb_read(REG_CONFLICTS, conflicts);
    if (test_errors() == 0)
      $display("DR6 check passed: %0d frames with noise, motion and %0d conflicts match the model at %0d cycles a tile",
               tile_count, conflicts, tile_period);
    $display("FIGURE tile_cycles %0d", tile_period);
    $display("FIGURE tile_cells %0d", CELLS);
    $display("FIGURE conflicts %0d", conflicts);
  endtask

  // RUN: LATENCY
  task automatic run_latency();
    longint largest = 0;
    longint smallest = 1 << 30;
    load_case("latency");
    power_up();
    ready_expected = 1'b1;
    run_case();
    ready_expected = 1'b0;
    for (int tile = 0; tile < tile_count; tile++) begin
      longint latency = latency_of(tile);
      $display("tile %0d: last input %0d, rs beats %0d to %0d, latency %0d cycles", tile,
               in_last_cycle[tile], rs_first_cycle[tile], rs_last_cycle[tile], latency);
      if (latency > largest)
        largest = latency;
      if (latency < smallest)
        smallest = latency;
    end
    if (largest > LATENCY_LIMIT)
      fail($sformatf("latency %0d exceeds %0d cycles", largest, LATENCY_LIMIT));
    if (largest != smallest)
      fail($sformatf("latency differs between conflict-free tiles: %0d to %0d", smallest, largest));
    $display("FIGURE latency_cycles %0d", largest);
    $display("FIGURE latency_spread_cycles %0d", largest - smallest);
  endtask

  // RUN: WEIGHTS
  task automatic run_weights();
    longint largest = 0;
    longint smallest = 1 << 30;
    int periods_ok = 1;
    load_case("weights");
    power_up();
    run_case();
    for (int tile = 0; tile < tile_count; tile++) begin
      longint latency = latency_of(tile);
      longint in_period = tile > 0 ? in_first_cycle[tile] - in_first_cycle[tile-1] : 0;
      longint rs_period = tile > 0 ? rs_first_cycle[tile] - rs_first_cycle[tile-1] : 0;
      $display("DR1 tile %0d (%s): latency %0d, input period %0d, output period %0d",
               tile, kind_name(tile_kind(tile)), latency, in_period, rs_period);
      if (latency > largest)
        largest = latency;
      if (latency < smallest)
        smallest = latency;
      if (tile >= 2 && (in_period != TILE_PERIOD || rs_period != TILE_PERIOD)) begin
        periods_ok = 0;
        fail($sformatf("DR1 tile %0d: period %0d in, %0d out, expected %0d", tile, in_period,
                       rs_period, TILE_PERIOD));
      end
    end
    $display("DR1 latency %0d to %0d cycles (limit %0d), period %0s", smallest, largest,
             LATENCY_LIMIT, periods_ok ? $sformatf("%0d throughout", TILE_PERIOD) : "off");
    if (largest > LATENCY_LIMIT)
      fail($sformatf("DR1 latency %0d exceeds %0d", largest, LATENCY_LIMIT));
    if (largest != smallest)
      fail($sformatf("DR1 latency depends on the weights: %0d to %0d", smallest, largest));
    report_reviews();
  endtask

  // RUN: RANDOM AND EDGE
  task automatic run_random();
    load_case("random");
    power_up();
    run_case();
    report_reviews();
  endtask

  task automatic run_edge();
    int frame = 0;
    load_case("edge");
    power_up();
    run_case();
    for (int tile = 0; tile < tile_count; tile++)
      $display("tile %0d (%s, W %0d): first rs beat %0d cycles after the last input beat",
               tile, kind_name(tile_kind(tile)), tile_word(tile, 2), latency_of(tile));

    // R5 tiles, judged from the ports alone
    for (int tile = 0; tile < tile_count; tile++) begin
      if (!rs_tile_done[tile] || !oc_tile_done[tile])
        continue;
      if (tile_kind(tile) == 24) begin
        if (oc_mass[tile] != 64'd8_192_000 || rs_weight[tile] !== 16'd8000)
          fail($sformatf("R5 tile %0d: w 1000 and L 0x8000 give W %0d and output weight %0d, expected 8192000 and 8000",
                         tile, oc_mass[tile], rs_weight[tile]));
        else
          $display("R5 tile %0d: w 1000 and L 0x8000 give W 8192000 and output weight 8000", tile);
      end
      if (tile_kind(tile) == 25) begin
        $display("R5 fed-back frame %0d: W %0d, output weight %0d", frame, oc_mass[tile], rs_weight[tile]);
        if (oc_mass[tile] == 0)
          fail($sformatf("R5 fed-back frame %0d (tile %0d): W has decayed to 0", frame, tile));
        frame++;
      end
    end
    if (frame != 12)
      fail($sformatf("R5 feedback chain: %0d of 12 frames seen", frame));
    report_reviews();
  endtask

  // RUN: SORTED
  // Tile periods of each segment, counted from its third tile on, both per tile
  // and as the workload run counts them.
  task automatic run_sorted();
    load_case("sorted");
    power_up();
    run_case();
    for (int segment = 0; segment < segment_count; segment++) begin
      int first = int'(segment_word(segment, 3));
      int last = first + int'(segment_word(segment, 4)) - 1;
      int settled = first + 2;
      int in_period;
      int rs_period;
      int tile_period;
      int slow_tiles = 0;
      for (int tile = first; tile <= last; tile++) begin
        longint in_step = tile > first ? in_first_cycle[tile] - in_first_cycle[tile-1] : 0;
        longint rs_step = tile > first ? rs_first_cycle[tile] - rs_first_cycle[tile-1] : 0;
        $display("R1 tile %0d (%s, W %0d): latency %0d, input period %0d, output period %0d",
                 tile, kind_name(tile_kind(tile)), tile_word(tile, 2), latency_of(tile), in_step,
                 rs_step);
        if (tile >= settled && (in_step > TILE_PERIOD || rs_step > TILE_PERIOD)) begin
          slow_tiles++;
          fail($sformatf("R1 tile %0d: period %0d in, %0d out, limit %0d", tile, in_step, rs_step,
                         TILE_PERIOD));
        end
      end
      in_period = mean_period(in_first_cycle, settled, last);
      rs_period = int'((2 * (rs_first_cycle[last] - rs_first_cycle[settled]) + last - settled)
                       / (2 * (last - settled)));
      tile_period = in_period > rs_period ? in_period : rs_period;
      $display("R1 %s: %0d cycles a tile over tiles %0d to %0d (%0d in, %0d out), limit %0d",
               kind_name(tile_kind(first)), tile_period, settled, last, in_period, rs_period,
               TILE_PERIOD);
      if (tile_period > TILE_PERIOD)
        fail($sformatf("R1 %s: %0d cycles a tile, limit %0d", kind_name(tile_kind(first)),
                       tile_period, TILE_PERIOD));
    end
    report_reviews();
  endtask

  // RUN: OCCUPANCY STALL
  task automatic run_stall();
    load_case("stall");
    power_up();
    run_case();
    for (int tile = 0; tile < tile_count; tile++) begin
      if ((tile_flags(tile) & OC_HOLD) == 0)
        continue;
      $display("R2 tile %0d: oc_ready low from %0d to %0d cycles after its last input beat; tile %0d took %0d cycles to arrive",
               tile, OC_HOLD_FIRST, hold_end(tile), tile + 1,
               tile + 1 < tile_count ? in_last_cycle[tile+1] - in_last_cycle[tile] : 0);
    end
    report_reviews();
  endtask

  // RUN: AHB-LITE REGISTERS
  task automatic run_ahb();
    logic [31:0] data;
    logic [31:0] read_data[$];
    transfer_t items[$];
    logic [31:0] unused[6] = '{32'h020, 32'h024, 32'h03C, 32'h100, 32'h800, 32'hFFC};
    load_case("basic");
    power_up();

    // reset values
    expect_register("reset", REG_ID, ID_VALUE);
    expect_register("reset", REG_PREDICT, PREDICT_RESET);
    expect_register("reset", REG_SEED, SEED_RESET);
    expect_register("reset", REG_MBIST_CTRL, 32'h0);
    expect_register("reset", REG_MBIST_STATUS, 32'h0);
    expect_register("reset", REG_STATUS, 32'h0);
    expect_register("reset", REG_CONFLICTS, 32'h0);
    expect_register("reset", REG_TILES, 32'h0);

    // read-write registers
    ahb_write(REG_PREDICT, 32'hFFFF_FFFF);
    expect_register("PREDICT all ones", REG_PREDICT, PREDICT_MASK);
    ahb_write(REG_PREDICT, 32'h0);
    expect_register("PREDICT zero", REG_PREDICT, 32'h0);
    ahb_write(REG_PREDICT, 32'hA5A5_A5A5);
    expect_register("PREDICT pattern", REG_PREDICT, 32'hA5A5_A5A5 & PREDICT_MASK);
    ahb_write(REG_SEED, 32'hFFFF_FFFF);
    expect_register("SEED all ones", REG_SEED, 32'hFFFF_FFFF);
    ahb_write(REG_SEED, 32'h0);
    expect_register("SEED zero", REG_SEED, 32'h0);
    ahb_write(REG_SEED, 32'h1234_5678);
    expect_register("SEED pattern", REG_SEED, 32'h1234_5678);

    // read-only registers ignore writes
    ahb_write(REG_ID, 32'h0);
    ahb_write(REG_MBIST_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_STATUS, 32'hFFFF_FFFF);
    ahb_write(REG_TILES, 32'hFFFF_FFFF);
    ahb_write(REG_MBIST_CTRL, 32'h0);
    expect_register("read-only", REG_ID, ID_VALUE);
    expect_register("read-only", REG_MBIST_STATUS, 32'h0);
    expect_register("read-only", REG_STATUS, 32'h0);
    expect_register("read-only", REG_TILES, 32'h0);
    expect_register("write-only", REG_MBIST_CTRL, 32'h0);

    // unused addresses
    foreach (unused[index]) begin
      ahb_write(unused[index][11:0], 32'hDEAD_BEEF);
      expect_register("unused address", unused[index][11:0], 32'h0);
    end
    expect_register("after unused writes", REG_PREDICT, 32'hA5A5_A5A5 & PREDICT_MASK);
    expect_register("after unused writes", REG_SEED, 32'h1234_5678);

    // size and byte address are ignored
    items = {};
    items.push_back(transfer(1'b1, REG_PREDICT | 12'h2, 32'h0000_3155));
    items[0].size = 3'b000;
    items.push_back(transfer(1'b0, REG_PREDICT | 12'h3));
    items[1].size = 3'b000;
    ahb_sequence(items, read_data);
    if (read_data[1] !== 32'h0000_3155)
      fail($sformatf("byte transfer to PREDICT + 2 reads %08h, expected 00003155", read_data[1]));

    // read right after a write, and a pipelined mix
    items = {};
    items.push_back(transfer(1'b1, REG_SEED, 32'hCAFE_0001));
    items.push_back(transfer(1'b0, REG_SEED));
    items.push_back(transfer(1'b1, REG_PREDICT, 32'h0001_2345));
    items.push_back(transfer(1'b0, REG_PREDICT));
    items.push_back(transfer(1'b0, REG_ID));
    items.push_back(transfer(1'b1, REG_SEED, 32'hCAFE_0002));
    items.push_back(transfer(1'b1, REG_SEED, 32'hCAFE_0003));
    items.push_back(transfer(1'b0, REG_SEED));
    ahb_sequence(items, read_data);
    if (read_data[1] !== 32'hCAFE_0001)
      fail($sformatf("read after write of SEED returns %08h", read_data[1]));
    if (read_data[3] !== (32'h0001_2345 & PREDICT_MASK))
      fail($sformatf("read after write of PREDICT returns %08h", read_data[3]));
    if (read_data[4] !== ID_VALUE)
      fail($sformatf("pipelined read of ID returns %08h", read_data[4]));
    if (read_data[7] !== 32'hCAFE_0003)
      fail($sformatf("read after two writes of SEED returns %08h", read_data[7]));

    // transfers that must not write: IDLE, BUSY, not selected, HREADY low
    items = {};
    items.push_back(transfer(1'b1, REG_SEED, 32'h0BAD_0001));
    items[0].trans = 2'b00;
    items.push_back(transfer(1'b1, REG_SEED, 32'h0BAD_0002));
    items[1].trans = 2'b01;
    items.push_back(transfer(1'b1, REG_SEED, 32'h0BAD_0003));
    items[2].select = 1'b0;
    ahb_sequence(items, read_data);
    expect_register("IDLE, BUSY or unselected write", REG_SEED, 32'hCAFE_0003);
    align();
    hready_low = 1'b1;
    ahb_hsel = 1'b1;
    ahb_htrans = 2'b10;
    ahb_haddr = REG_SEED;
    ahb_hwrite = 1'b1;
    repeat (3) @(negedge clk);
    ahb_idle();
    hready_low = 1'b0;
    @(negedge clk);
    expect_register("write with HREADY low", REG_SEED, 32'hCAFE_0003);

    // STATUS, TILES and CONFLICTS with traffic, then the write-clear
    ahb_write(REG_PREDICT, PREDICT_RESET);
    ahb_write(REG_SEED, SEED_RESET);
    release_tiles(0, 1);
    while (in_next < 8)
      @(posedge clk);
    expect_register("STATUS during a tile", REG_STATUS, 32'h1);
    wait_streams_done();
    wait_not_in_flight();
    expect_register("TILES after one tile", REG_TILES, 32'h1);
    expect_register("CONFLICTS after one tile", REG_CONFLICTS, tile_word(0, 3));
    ahb_write(REG_CONFLICTS, 32'h1234_5678);
    expect_register("CONFLICTS after a write", REG_CONFLICTS, 32'h0);
    expect_register("TILES after CONFLICTS write", REG_TILES, 32'h1);
    release_tiles(0, tile_count);
    wait_streams_done();
    wait_not_in_flight();
    expect_register("CONFLICTS after two tiles", REG_CONFLICTS, tile_word(1, 3) + tile_word(2, 3));
    expect_register("TILES after three tiles", REG_TILES, tile_count);

    // DR7: transfers in each of the first four cycles after rst_n rises
    transfers_across_reset();
    for (int offset = 0; offset < 4; offset++)
      writes_after_reset(offset);
    for (int offset = 0; offset < 4; offset++)
      bist_start_after_reset(offset);
    if (test_errors() == 0)
      $display("DR7 check passed: writes and BIST starts in each of the first four cycles after rst_n rises complete in order");
  endtask

  // rst_n of the minimum length with the master idle, rising at a falling edge of clk, and the
  // given number of idle cycles after it
  task automatic reset_idle_bus(int idle_cycles);
    align();
    ahb_idle();
    rst_n = 1'b0;
    stop_at_reset = 1'b1;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;
    repeat (idle_cycles) @(negedge clk);
  endtask

  // One transfer against a reset of rst_n at its minimum length: a write of PREDICT, SEED or
  // MBIST_CTRL, or a read of ID, with its address phase at each edge from before rst_n falls to
  // after the internal reset ends. A data phase that starts in a cycle of the internal reset other
  // than its last ends with the two-cycle ERROR response and does nothing. One that starts in the
  // last cycle of the reset waits one cycle and completes with OKAY, and a write then takes effect.
  // All others complete at once with OKAY; a write before the reset is then cleared by it, and one
  // after it takes effect.
  task automatic transfers_across_reset();
    string names[4] = '{"PREDICT write", "SEED write", "MBIST_CTRL write", "ID read"};
    int errors_before = test_errors();
    for (int kind = 0; kind < 4; kind++) begin
      int counts[3] = '{0, 0, 0};
      for (int offset = 0; offset < RESET_CYCLES + 8; offset++) begin
        logic [31:0] value = kind == 0 ? 32'h0001_7120 ^ 32'(offset) : 32'h3C00_0000 | 32'(offset);
        logic [11:0] address = kind == 0 ? REG_PREDICT : kind == 1 ? REG_SEED : kind == 2 ? REG_MBIST_CTRL : REG_ID;
        logic [31:0] data;
        logic [31:0] samples[$];
        longint found;
        bit start_in_reset;
        bit start_in_last;
        bit risen = 1'b0;
        bit after;
        bit done;
        logic response;
        int waits = 0;
        string what;
        align();
        ahb_idle();
        fork
          begin
            pulse_rst_n(RESET_CYCLES);
            risen = 1'b1;
          end
          begin
            repeat (offset) @(negedge clk);
            ahb_hsel = 1'b1;
            ahb_htrans = 2'b10;
            ahb_haddr = address;
            ahb_hwrite = kind != 3;
            ahb_hsize = 3'b010;
            ahb_wait_ready(data);
            ahb_idle();
            ahb_hwdata = kind == 2 ? 32'h1 : value;
            settle();
            start_in_reset = internal_reset_now();
            start_in_last = internal_reset_now() && !internal_reset_ahead();
            after = !start_in_reset && risen;
            while (ahb_hready !== 1'b1) begin
              waits++;
              @(negedge clk);
              settle();
            end
            response = ahb_hresp;
            data = ahb_hrdata;
            @(negedge clk);
          end
        join
        wait_internal_reset();
        what = $sformatf("%s with its address phase %0d edges after the reset began (%0s)", names[kind], offset,
                         start_in_last ? "data phase in the last cycle of the reset" :
                         start_in_reset ? "data phase in the reset" : after ? "after the reset" : "before the reset");
        if (start_in_reset && !start_in_last) begin
          counts[0]++;
          if (response !== 1'b1 || waits != 2)
            fail($sformatf("%s: response %b after %0d cycles with HREADY low, expected ERROR after 2", what,
                           response, waits));
        end else begin
          counts[start_in_last ? 1 : 2]++;
          if (response !== 1'b0 || waits != (start_in_last ? 1 : 0))
            fail($sformatf("%s: response %b after %0d cycles with HREADY low, expected OKAY after %0d", what,
                           response, waits, start_in_last ? 1 : 0));
        end
        // OKAY in the reset or after it means done; before the reset, the reset clears it again
        done = response === 1'b0 && (start_in_reset || after);
        case (kind)
          0: expect_register({what, done ? ", completed with OKAY" : ""}, REG_PREDICT,
                             done ? value & PREDICT_MASK : PREDICT_RESET);
          1: expect_register({what, done ? ", completed with OKAY" : ""}, REG_SEED, done ? value : SEED_RESET);
          2: begin
            ahb_watch(REG_MBIST_STATUS, 24, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
            if ((found >= 0) != done)
              fail($sformatf("%s: %0s", what, done ? "no BIST run" : "a BIST run started"));
          end
          3: if (response === 1'b0 && data !== ID_VALUE)
            fail($sformatf("%s: OKAY with %08h, expected %08h", what, data, ID_VALUE));
        endcase
      end
      if (counts[0] == 0 || counts[1] == 0 || counts[2] == 0)
        fail($sformatf("%s across the reset: the test is wrong, %0d ERROR, %0d in the last cycle and %0d outside",
                       names[kind], counts[0], counts[1], counts[2]));
      else if (test_errors() == errors_before)
        $display("%s across the reset: check passed, %0d ended with ERROR and did nothing, %0d in the reset's last cycle waited one cycle and took effect, %0d outside the reset completed at once",
                 names[kind], counts[0], counts[1], counts[2]);
    end
    pulse_rst_n(RESET_CYCLES);
    wait_internal_reset();
  endtask

  // A write whose data phase starts in the last cycle of the internal reset waits one cycle and
  // completes with OKAY in the first cycle after the reset. The first write carries bit 0 set, so
  // a write that is taken for a BIST start shows in MBIST_STATUS.
  task automatic writes_after_reset(int offset);
    logic [31:0] first = 32'h0000_3101 | 32'(offset << 1);
    logic [31:0] second = 32'h0001_2200 | 32'(offset);
    logic [31:0] seed = 32'h7000_0000 | 32'(offset);
    transfer_t items[$];
    logic [31:0] read_data[$];
    int waits;
    int errors_before = test_errors();
    string what = $sformatf("DR7 transfers from cycle %0d after rst_n rises", offset + 1);

    reset_idle_bus(offset);
    items.push_back(transfer(1'b1, REG_PREDICT, first));
    items.push_back(transfer(1'b0, REG_PREDICT));
    items.push_back(transfer(1'b1, REG_SEED, seed));
    items.push_back(transfer(1'b1, REG_PREDICT, second));
    items.push_back(transfer(1'b0, REG_PREDICT));
    items.push_back(transfer(1'b0, REG_SEED));
    items.push_back(transfer(1'b0, REG_MBIST_STATUS));
    waits = wait_states;
    ahb_sequence(items, read_data);
    waits = wait_states - waits;

    if (read_data[1] !== (first & PREDICT_MASK))
      fail($sformatf("%s: PREDICT read right after its write returns %08h, expected %08h", what,
                     read_data[1], first & PREDICT_MASK));
    if (read_data[4] !== (second & PREDICT_MASK))
      fail($sformatf("%s: PREDICT after its second write returns %08h, expected %08h", what,
                     read_data[4], second & PREDICT_MASK));
    if (read_data[5] !== seed)
      fail($sformatf("%s: SEED returns %08h, expected %08h", what, read_data[5], seed));
    if (read_data[6] !== 32'h0)
      fail($sformatf("%s: MBIST_STATUS reads %08h after writes to PREDICT and SEED", what, read_data[6]));
    if (waits != (offset == 0 ? 1 : 0))
      fail($sformatf("%s: %0d wait states, expected %0d", what, waits, offset == 0 ? 1 : 0));
    if (test_errors() == errors_before)
      $display("%s: check passed, writes applied in order, reads return the new values, wait states %0d",
               what, waits);
  endtask

  // A start must give exactly one run. A start taken twice would be refused the second time, so
  // refused must stay 0, and the run that is let finish must not be followed by another.
  task automatic bist_start_after_reset(int offset);
    logic [31:0] samples[$];
    logic [31:0] after[$];
    longint found;
    int errors_before = test_errors();
    string what = $sformatf("DR7 BIST start in cycle %0d after rst_n rises", offset + 1);

    reset_idle_bus(offset);
    ahb_write(REG_MBIST_CTRL, 32'h1);
    ahb_watch(REG_MBIST_STATUS, 32, 32'h0, 32'h1, 1'b0, samples, found);
    if (offset == 0) begin
      ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, after, found);
      foreach (after[index])
        samples.push_back(after[index]);
      ahb_watch(REG_MBIST_STATUS, 300, 32'h0, 32'h1, 1'b0, after, found);
      foreach (after[index])
        samples.push_back(after[index]);
      if (samples[$] !== MBIST_DONE)
        fail($sformatf("%s: MBIST_STATUS %08h after the run, expected %08h", what, samples[$], MBIST_DONE));
    end else if ((samples[$] & MBIST_BUSY) == 0) begin
      fail($sformatf("%s: BIST not busy %0d cycles after the start", what, samples.size()));
    end
    if (rising_count(samples, MBIST_BUSY) != 1)
      fail($sformatf("%s: %0d runs", what, rising_count(samples, MBIST_BUSY)));
    foreach (samples[index])
      if ((samples[index] & MBIST_REFUSED) != 0) begin
        fail($sformatf("%s: MBIST_STATUS %08h, a second start was refused", what, samples[index]));
        break;
      end
    if (test_errors() == errors_before)
      $display("%s: check passed, one run%0s", what, offset == 0 ? ", completed and not repeated" : "");
  endtask

  // RUN: TAP
  task automatic run_tap();
    logic [63:0] captured;
    bit tdo;
    logic [3:0] ir;
    logic [14:0] status;
    power_up();

    tap_expect_idcode("after tap_trst_n");
    tap_ir(IR_BYPASS, ir);
    if (ir !== 4'b0001)
      fail($sformatf("instruction capture reads %b, expected 0001", ir));
    tap_expect_bypass("BYPASS");

    // every code that is not an instruction selects the bypass register
    for (int code = 0; code < 16; code++) begin
      if (code == IR_IDCODE || code == IR_MBIST_CTRL || code == IR_MBIST_STATUS)
        continue;
      tap_instruction(code[3:0]);
      tap_expect_bypass($sformatf("instruction %h", code));
    end

    // data registers shift in at their top bit
    tap_instruction(IR_IDCODE);
    tap_dr(64'h0123_4567_89AB_CDEF, 64, captured);
    if (captured !== {32'h89AB_CDEF, IDCODE})
      fail($sformatf("IDCODE shift of 64 bits reads %016h", captured));
    tap_mbist_status(status);
    if (status !== 15'h0)
      fail($sformatf("MBIST_STATUS capture after reset is %04h", status));
    tap_instruction(IR_MBIST_STATUS);
    tap_dr(64'h2AAA_5555, 30, captured);
    if (captured[29:0] !== {15'h5555, 15'h0})
      fail($sformatf("MBIST_STATUS shift of 30 bits reads %08h", captured[29:0]));

    // MBIST_CTRL with 0 requests nothing
    tap_instruction(IR_MBIST_CTRL);
    tap_dr(64'h0, 1, captured);
    repeat (200) @(posedge clk);
    expect_register("MBIST_CTRL update with 0", REG_MBIST_STATUS, 32'h0);

    // empty scans update the captured values: MBIST_CTRL 0, instruction IDCODE
    tap_empty_dr();
    repeat (200) @(posedge clk);
    expect_register("empty scan of MBIST_CTRL", REG_MBIST_STATUS, 32'h0);
    tap_empty_ir();
    tap_expect_idcode("empty instruction scan");

    // reset by five tms-high clocks from several states
    tap_instruction(IR_BYPASS);
    tap_reset_by_tms();
    tap_expect_idcode("five tms-high clocks from Run-Test/Idle");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    repeat (5)
      tap_clock(1'b0, 1'b1, tdo);
    tap_reset_by_tms();
    tap_expect_idcode("five tms-high clocks from Shift-DR");
    tap_instruction(IR_BYPASS);
    tap_move(1'b1);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_clock(1'b1, 1'b1, tdo);
    tap_move(1'b0);
    tap_reset_by_tms();
    tap_expect_idcode("five tms-high clocks from Pause-IR");

    // reset by tap_trst_n, one tck period long
    tap_instruction(IR_BYPASS);
    @(negedge tap_tck);
    pulse_trst_n(TCK_PERIOD);
    tap_move(1'b0);
    tap_expect_idcode("tap_trst_n");
    tap_instruction(IR_SCAN_MODE);
    tap_expect_bypass("SCAN_MODE");
    @(negedge tap_tck);
    pulse_trst_n(TCK_PERIOD);
    tap_move(1'b0);
    tap_expect_idcode("tap_trst_n after SCAN_MODE");

    // no datapath or register effect
    expect_register("after TAP traffic", REG_ID, ID_VALUE);
    expect_register("after TAP traffic", REG_MBIST_STATUS, 32'h0);
    if (in_ready !== 1'b1)
      fail("in_ready is low after TAP traffic");

    tap_update_timing();
  endtask

  // IEEE 1149.1 updates a data register's parallel output on the falling edge of tck in Update-DR.
  // tck is stopped low first in Exit1-DR, where the request must not rise yet, and then in Update-DR,
  // where the run must start without another tck edge.
  task automatic tap_update_timing();
    logic [31:0] samples[$];
    longint found;
    longint update_cycle;
    bit tdo;
    int errors_before = test_errors();

    tap_instruction(IR_MBIST_CTRL);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    tap_clock(1'b1, 1'b1, tdo);
    tck_stopped = 1'b1;
    ahb_watch(REG_MBIST_STATUS, 64, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
    if (found >= 0)
      fail("MBIST_CTRL: a run started with tck stopped in Exit1-DR");

    // tms is still high, so the edge that resumes tck enters Update-DR
    tck_stopped = 1'b0;
    @(posedge tap_tck);
    tck_stopped = 1'b1;
    @(negedge tap_tck);
    update_cycle = cycle;
    ahb_watch(REG_MBIST_STATUS, 64, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
    if (found < 0)
      fail("MBIST_CTRL: no run within 64 clk cycles of the falling tck edge in Update-DR, with tck stopped there");
    else
      $display("MBIST_CTRL: busy reads back %0d clk cycles after the falling tck edge in Update-DR",
               found - update_cycle);
    tap_tms = 1'b0;
    tck_stopped = 1'b0;
    @(posedge tap_tck);

    ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, found);
    if (found < 0 || samples[$] !== MBIST_DONE)
      fail($sformatf("MBIST_CTRL: the run started in Update-DR ends with MBIST_STATUS %08h", samples[$]));
    if (test_errors() == errors_before)
      $display("TAP Update-DR check passed: the BIST request rises in Update-DR and not before, one run follows");
  endtask

  // RUN: MEMORY BIST
  task automatic mbist_via_ahb(string what, logic [11:0] fail_expected, bit refuse_while_busy);
    logic [31:0] samples[$];
    logic [31:0] data;
    logic [31:0] expected;
    longint start;
    longint done;
    ahb_write(REG_MBIST_CTRL, 32'h1);
    start = cycle;
    ahb_watch(REG_MBIST_STATUS, 8, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, done);
    if (done < 0)
      fail($sformatf("%s: BIST is not busy after the start write", what));
    if (in_ready !== 1'b0)
      fail($sformatf("%s: in_ready is high while the BIST runs", what));
    if (refuse_while_busy)
      ahb_write(REG_MBIST_CTRL, 32'h1);
    ahb_read(REG_ID, data);
    if (data !== ID_VALUE)
      fail($sformatf("%s: ID reads %08h during the BIST", what, data));
    ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, done);
    if (done < 0) begin
      fail($sformatf("%s: BIST not done after 4000 cycles", what));
      return;
    end
    expected = MBIST_DONE | (refuse_while_busy ? MBIST_REFUSED : 32'h0) | 32'(fail_expected);
    if (samples[$] !== expected)
      fail($sformatf("%s: MBIST_STATUS %08h, expected %08h", what, samples[$], expected));
    else
      $display("%s: BIST done after %0d cycles, status %08h", what, done - start, samples[$]);
    if (done - start >= 3000)
      fail($sformatf("%s: BIST took %0d cycles from the request", what, done - start));
  endtask

  task automatic plant_fault(string macro, int address, int bit_index, bit value);
    dogpf_tb_pkg::fault_macro = macro;
    dogpf_tb_pkg::fault_address = address;
    dogpf_tb_pkg::fault_bit = bit_index;
    dogpf_tb_pkg::fault_value = value;
    dogpf_tb_pkg::fault_on = 1'b1;
  endtask

  // A read of MBIST_STATUS returns the BIST's flags as they were one cycle before its data phase.
  // The read right after a start write shows busy 0 and the next one busy 1, and refused follows a
  // start while busy in the same way.
  task automatic mbist_status_latency();
    transfer_t items[$];
    logic [31:0] read_data[$];
    logic [31:0] samples[$];
    longint found;
    bit busy_seen = 1'b0;
    int errors_before = test_errors();

    items.push_back(transfer(1'b1, REG_MBIST_CTRL, 32'h1));
    for (int index = 0; index < 3; index++)
      items.push_back(transfer(1'b0, REG_MBIST_STATUS));
    items.push_back(transfer(1'b1, REG_MBIST_CTRL, 32'h1));
    for (int index = 0; index < 3; index++)
      items.push_back(transfer(1'b0, REG_MBIST_STATUS));
    ahb_sequence(items, read_data);
    for (int index = 1; index < 4; index++) begin
      logic [31:0] expected = index < 1 + STATUS_READ_DELAY ? 32'h0 : MBIST_BUSY;
      if (read_data[index] !== expected)
        fail($sformatf("MBIST_STATUS read %0d after the start write reads %08h, expected %08h", index,
                       read_data[index], expected));
    end
    for (int index = 5; index < 8; index++) begin
      logic [31:0] expected = index < 5 + STATUS_READ_DELAY ? MBIST_BUSY : MBIST_BUSY | MBIST_REFUSED;
      if (read_data[index] !== expected)
        fail($sformatf("MBIST_STATUS read %0d after a start while busy reads %08h, expected %08h",
                       index - 4, read_data[index], expected));
    end

    // busy falls in the read in which done rises
    ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, found);
    foreach (samples[index]) begin
      logic [31:0] flags = samples[index] & (MBIST_BUSY | MBIST_DONE);
      if (flags != MBIST_BUSY && samples[index] !== (MBIST_DONE | MBIST_REFUSED)) begin
        fail($sformatf("MBIST_STATUS reads %08h %0d cycles before the end of the run", samples[index],
                       samples.size() - 1 - index));
        break;
      end
    end
    if (test_errors() == errors_before)
      $display("MBIST_STATUS check passed: busy and refused read back from the read %0d after the start on, busy and done change together",
               1 + STATUS_READ_DELAY);
  endtask

  task automatic run_mbist_ahb();
    load_case("basic");
    power_up();

    mbist_status_latency();
    mbist_via_ahb("clean macros", 12'h000, 1'b1);
    plant_fault("u_ram_s2_1", 8'h5A, 17, 1'b1);
    mbist_via_ahb("stuck-at-1 in u_ram_s2_1", 12'h200, 1'b1);
    plant_fault("u_ram_a1", 8'hC3, 100, 1'b0);
    mbist_via_ahb("stuck-at-0 in u_ram_a1", 12'h002, 1'b0);
    dogpf_tb_pkg::fault_on = 1'b0;

    // a start during a tile is refused and changes nothing else
    release_tiles(0, tile_count);
    while (in_next < 40)
      @(posedge clk);
    ahb_write(REG_MBIST_CTRL, 32'h1);
    expect_register("start during a tile", REG_MBIST_STATUS, MBIST_DONE | MBIST_REFUSED | 32'h002);
    wait_streams_done();
    wait_not_in_flight();
    expect_register("tiles after the BIST", REG_TILES, tile_count);
    if (test_errors() == 0)
      $display("BIST through AHB-Lite: planted faults seen as fail bits 9 and 1 alone, tiles after the BIST match the model");
  endtask

  task automatic run_mbist_tap();
    logic [31:0] samples[$];
    longint done;
    longint started;
    logic [14:0] status;
    int window;
    int busy_after;
    power_up();

    // timed run from the Update-DR of MBIST_CTRL
    tap_request_mbist();
    started = tap_update_cycle;
    ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, done);
    if (done < 0) begin
      fail("BIST from the TAP not done after 4000 cycles");
      finish_bench();
    end
    busy_after = -1;
    foreach (samples[index])
      if (busy_after < 0 && (samples[index] & MBIST_BUSY) != 0)
        busy_after = int'(done - started) - (samples.size() - 1 - index);
    $display("BIST from the TAP: busy %0d cycles after Update-DR", busy_after);
    if (samples[$] !== MBIST_DONE)
      fail($sformatf("BIST from the TAP: MBIST_STATUS %08h", samples[$]));
    tap_mbist_status(status);
    if (status !== 15'h1000)
      fail($sformatf("TAP MBIST_STATUS capture %04h, expected 1000", status));
    window = 3000 + int'(6.0 * TCK_PERIOD / period_ns);
    if (done - started >= window)
      fail($sformatf("BIST took %0d cycles from Update-DR, limit %0d", done - started, window));
    $display("FIGURE mbist_cycles %0d", done - started);

    // a planted fault read through the TAP
    plant_fault("u_ram_s0_0", 8'h11, 3, 1'b1);
    tap_request_mbist();
    wait_mbist_run("fault in u_ram_s0_0", samples, done);
    repeat (int'(4.0 * TCK_PERIOD / period_ns)) @(posedge clk);
    tap_mbist_status(status);
    if (status !== 15'h1010)
      fail($sformatf("TAP MBIST_STATUS capture %04h with u_ram_s0_0 faulty, expected 1010", status));
    dogpf_tb_pkg::fault_on = 1'b0;

    // requests from AHB-Lite and the TAP near the same cycle start one run
    for (int offset = -4; offset <= 4; offset++) begin
      int delay;
      fork
        tap_request_mbist();
        begin
          @(tap_updated);
          delay = busy_after - 3 + offset;
          repeat (delay) @(posedge clk);
          ahb_write(REG_MBIST_CTRL, 32'h1);
        end
      join
      wait_mbist_run($sformatf("requests %0d cycles apart", offset), samples, done);
      if (rising_count(samples, MBIST_BUSY) > 1 || done < 0)
        fail($sformatf("requests %0d cycles apart: %0d runs", offset, rising_count(samples, MBIST_BUSY)));
      ahb_watch(REG_MBIST_STATUS, 300, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, done);
      if (done >= 0)
        fail($sformatf("requests %0d cycles apart: a second run started", offset));
    end
    if (test_errors() == 0)
      $display("BIST through the TAP: pass, fault in u_ram_s0_0 seen as fail bit 4, near requests start one run");
  endtask

  // RUN: RESETS
  task automatic replay_basic(string what);
    int errors_before = test_errors();
    release_tiles(0, tile_count);
    wait_streams_done();
    wait_not_in_flight();
    expect_register({what, ": TILES"}, REG_TILES, tile_count);
    expect_register({what, ": CONFLICTS"}, REG_CONFLICTS, segment_word(0, 5));
    if (test_errors() == errors_before)
      $display("%s: every tile after the reset matches the model", what);
  endtask

  task automatic expect_register_defaults(string what);
    expect_register(what, REG_PREDICT, PREDICT_RESET);
    expect_register(what, REG_SEED, SEED_RESET);
    expect_register(what, REG_MBIST_STATUS, 32'h0);
    expect_register(what, REG_TILES, 32'h0);
    expect_register(what, REG_CONFLICTS, 32'h0);
  endtask

  task automatic stop_traffic();
    in_end = in_next;
    in_random = 1'b0;
    rs_random = 1'b0;
    oc_random = 1'b0;
    streaming = 1'b0;
  endtask

  // rst_n falls a fraction of a period after a rising edge, in mid-traffic, and
  // rises three periods later at the same point. Both outputs are held first,
  // so every offered beat must stay until the internal reset asserts.
  int r3_held_trials = 0;

  task automatic reset_between_edges(real fraction);
    port_state_t at_change;
    port_state_t before_edge;
    bit rs_offered;
    bit oc_offered;
    int release_edges;
    int errors_before = test_errors();
    string what = $sformatf("R3 rst_n at %0.2f of a period", fraction);

    pulse_rst_n(RESET_CYCLES);
    wait_internal_reset();
    release_tiles(0, tile_count);
    while (oc_next < CELLS + 16)
      @(posedge clk);
    @(negedge clk);
    rs_hold = 1'b1;
    oc_hold = 1'b1;
    for (int count = 0; count < 64 && !(rs_valid === 1'b1 && oc_valid === 1'b1); count++)
      @(negedge clk);
    @(posedge clk);

    // assertion
    #(fraction * period_ns);
    at_change = port_state();
    rs_offered = rs_valid === 1'b1;
    oc_offered = oc_valid === 1'b1;
    rst_n = 1'b0;
    rst_fall_time = $realtime;
    #((15.0 / 16.0 - fraction) * period_ns);
    before_edge = port_state();
    if (before_edge !== at_change)
      fail($sformatf("%s: outputs changed between rst_n falling and the next clk edge:%s", what,
                     port_changes(at_change, before_edge)));
    @(posedge clk);
    #(period_ns * 15.0 / 16.0);
    if (rs_offered && rs_valid !== 1'b1)
      fail($sformatf("%s: rs beat withdrawn before the second edge with rst_n low", what));
    if (oc_offered && oc_valid !== 1'b1)
      fail($sformatf("%s: oc beat withdrawn before the second edge with rst_n low", what));
    @(posedge clk);
    #(period_ns / 4.0);
    if (in_ready !== 1'b0 || rs_valid !== 1'b0 || oc_valid !== 1'b0)
      fail($sformatf("%s: in_ready %b, rs_valid %b, oc_valid %b after the second edge with rst_n low",
                     what, in_ready, rs_valid, oc_valid));
    if (rs_offered && oc_offered)
      r3_held_trials++;

    // release after the minimum length
    #((0.75 + fraction) * period_ns);
    at_change = port_state();
    rst_n = 1'b1;
    rst_rise_time = $realtime;
    #((15.0 / 16.0 - fraction) * period_ns);
    before_edge = port_state();
    if (before_edge !== at_change)
      fail($sformatf("%s: outputs changed between rst_n rising and the next clk edge:%s", what,
                     port_changes(at_change, before_edge)));
    @(posedge clk);
    #(period_ns * 15.0 / 16.0);
    if (in_ready !== 1'b0 || rs_valid !== 1'b0 || oc_valid !== 1'b0)
      fail($sformatf("%s: in_ready %b, rs_valid %b, oc_valid %b before the second edge with rst_n high",
                     what, in_ready, rs_valid, oc_valid));
    release_edges = 0;
    do begin
      @(posedge clk);
      #(period_ns / 4.0);
      release_edges++;
    end while (in_ready !== 1'b1 && release_edges < 8);
    // One registered stage after the internal reset is allowed for in_ready.
    if (release_edges > 2)
      fail($sformatf("%s: in_ready rises %0d edges after the internal reset ends", what,
                     release_edges - 1));

    rs_hold = 1'b0;
    oc_hold = 1'b0;
    replay_basic(what);
    if (test_errors() == errors_before)
      $display("%s: check passed, outputs held to the second edge and released two edges after rst_n rose",
               what);
  endtask

  // MBIST_STATUS holds one value and in_ready stays high in every cycle of a window
  task automatic expect_no_bist(string what, int cycles, logic [31:0] status);
    logic [31:0] samples[$];
    longint found;
    int ready_low = 0;
    fork
      ahb_watch(REG_MBIST_STATUS, cycles, 32'h0, 32'h1, 1'b0, samples, found);
      repeat (cycles) begin
        @(negedge clk);
        settle();
        if (in_ready !== 1'b1)
          ready_low++;
      end
    join
    foreach (samples[index])
      if (samples[index] !== status) begin
        fail($sformatf("%s: MBIST_STATUS reads %08h, expected %08h", what, samples[index], status));
        break;
      end
    if (ready_low != 0)
      fail($sformatf("%s: in_ready low in %0d of %0d cycles", what, ready_low, cycles));
  endtask

  // A reset that meets a TAP request that the clk side has already taken, before the TAP has seen
  // it acknowledged, is followed by no run: the clk side keeps the request acknowledged through the
  // reset. This watches for such a run, and then clears the status with a reset that meets no
  // request.
  task automatic no_run_after_taken_request(string what);
    logic [31:0] samples[$];
    longint found;
    wait_internal_reset();
    ahb_watch(REG_MBIST_STATUS, 400, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
    if (found >= 0) begin
      fail($sformatf("%s: a run started after the reset, for a request that had already run", what));
      ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, found);
    end
    pulse_rst_n(RESET_CYCLES);
    wait_internal_reset();
  endtask

  // R4: tap_trst_n alone after completed runs, one and two, so that a toggling
  // request would be caught in either phase
  task automatic trst_after_bist();
    logic [31:0] samples[$];
    logic [31:0] status;
    longint found;
    int errors_before = test_errors();
    for (int run = 0; run < 2; run++) begin
      tap_request_mbist();
      wait_mbist_run($sformatf("R4 run %0d before tap_trst_n", run), samples, found);
      status = samples[$];
      if (status !== MBIST_DONE)
        fail($sformatf("R4 run %0d before tap_trst_n: MBIST_STATUS %08h", run, status));
      repeat (int'(4.0 * TCK_PERIOD / period_ns)) @(posedge clk);
      @(negedge tap_tck);
      pulse_trst_n(TCK_PERIOD);
      expect_no_bist($sformatf("R4 tap_trst_n after completed run %0d", run), 600, status);
      tap_move(1'b0);
    end
    tap_request_mbist();
    wait_mbist_run("R4 TAP request after tap_trst_n", samples, found);
    if (test_errors() == errors_before)
      $display("R4 check passed: tap_trst_n after a completed run starts nothing, and the next TAP request runs");
  endtask

  // R4: rst_n alone while the TAP request is high, from before Update-DR or
  // from after the request has risen, and held past the point where the clk
  // side would have acknowledged it. Every reset ends after the rising edge of
  // tck that leaves Update-DR, so the request is high at its end whichever
  // edge of Update-DR raises it. The request rises on the falling tck edge in
  // Update-DR, and the clk side takes it at the third clk edge after that; the
  // internal reset asserts at the second clk edge after rst_n falls. A reset
  // whose rst_n falls before the request rises therefore asserts before the clk
  // side can take the request, which must run after the reset. One whose rst_n
  // falls more than two clk periods after the rise asserts after the run has
  // started, and no run may follow it, since the clk side keeps the request
  // acknowledged. In between, either outcome is accepted. The next request must
  // run each time.
  task automatic rst_during_tap_request();
    int delays[5] = '{0, 0, 0, 14, 30};
    int lengths[5] = '{27, 45, 120, 60, 60};
    int outcome[3] = '{0, 0, 0};
    logic [31:0] samples[$];
    longint found;
    int errors_before = test_errors();
    tap_instruction(IR_MBIST_CTRL);
    foreach (delays[index]) begin
      string what;
      realtime update_time;
      fork
        tap_request_mbist(1'b0);
        begin
          @(tap_updated);
          update_time = $realtime;
          repeat (delays[index]) @(posedge clk);
          pulse_rst_n(lengths[index]);
        end
      join
      what = $sformatf("R4 rst_n from %0.1f to %0.1f ns after Update-DR", rst_fall_time - update_time,
                       rst_rise_time - update_time);
      wait_internal_reset();
      ahb_watch(REG_MBIST_STATUS, 300, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
      if (rst_fall_time < update_time + TCK_PERIOD / 2.0) begin
        outcome[0]++;
        if (found < 0)
          fail($sformatf("%s: the request that the reset met did not run after it", what));
      end else if (rst_fall_time > update_time + TCK_PERIOD / 2.0 + 2.0 * period_ns) begin
        outcome[2]++;
        if (found >= 0)
          fail($sformatf("%s: a run started after the reset, for a request that had already started", what));
      end else begin
        outcome[found >= 0 ? 1 : 2]++;
      end
      if (found >= 0) begin
        ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, found);
        if (found < 0)
          fail($sformatf("%s: the run after the reset did not end with done", what));
      end
      tap_request_mbist(1'b0);
      wait_mbist_run({what, ", next TAP request"}, samples, found);
    end
    if (test_errors() == errors_before)
      $display("R4 check passed: rst_n alone while the TAP request is high: %0d met a request not yet seen, which ran after the reset; of the later ones %0d ran after the reset and %0d did not; the next request ran each time",
               outcome[0], outcome[1], outcome[2]);
  endtask

  // R4: rst_n alone after a TAP request that the clk side has taken, with tck
  // stopped low in Run-Test/Idle, as IEEE 1149.1 allows: the DR scan of
  // MBIST_CTRL ends with one tck cycle into Run-Test/Idle, and tck then stops.
  // The TAP cannot see the acknowledge and holds its request through the reset.
  // One Update-DR is one request and gives at most one run, so no run may follow
  // the reset: MBIST_STATUS reads 0 and in_ready stays high for 3,000 cycles.
  // Three resets come 100 to 2,100 cycles after the run has ended, 3 to 10
  // cycles long, and one stops the run 500 cycles after it has started. When
  // tck runs again the handshake ends, and the next request must run.
  task automatic rst_after_request_tck_stopped();
    int gaps[4] = '{100, 1100, 2100, -500};
    int lengths[4] = '{3, 10, 6, 4};
    logic [31:0] samples[$];
    longint found;
    int errors_before = test_errors();
    foreach (gaps[index]) begin
      string what = gaps[index] >= 0 ?
        $sformatf("R4 rst_n of %0d cycles %0d cycles after a TAP run, tck stopped", lengths[index], gaps[index]) :
        $sformatf("R4 rst_n of %0d cycles %0d cycles into a TAP run, tck stopped", lengths[index], -gaps[index]);
      tap_instruction(IR_MBIST_CTRL);
      tap_request_mbist(1'b0);
      tck_stopped = 1'b1;
      if (gaps[index] >= 0) begin
        wait_mbist_run(what, samples, found);
        if (samples[$] !== MBIST_DONE)
          fail($sformatf("%s: the run before the reset ends with MBIST_STATUS %08h", what, samples[$]));
        repeat (gaps[index]) @(posedge clk);
      end else begin
        ahb_watch(REG_MBIST_STATUS, 300, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
        if (found < 0)
          fail($sformatf("%s: the request did not start a run", what));
        repeat (-gaps[index]) @(posedge clk);
      end
      if (tap_tck !== 1'b0)
        fail($sformatf("%s: the test is wrong, tck is not stopped low", what));
      pulse_rst_n(lengths[index]);
      wait_internal_reset();
      expect_no_bist({what, ", after the reset"}, 3000, 32'h0);
      tck_stopped = 1'b0;
      repeat (4)
        tap_move(1'b0);
      tap_request_mbist(1'b0);
      wait_mbist_run({what, ", next TAP request with tck running"}, samples, found);
      pulse_rst_n(RESET_CYCLES);
      if (test_errors() != errors_before)
        break;
    end
    if (test_errors() == errors_before)
      $display("R4 check passed: rst_n after a TAP request that has run, with tck stopped, starts no run, and the next request runs");
  endtask

  // R4: rst_n that meets a TAP run and lasts long enough for the TAP, with tck
  // running, to see the acknowledge and lower the request inside the reset. The
  // acknowledge must then fall inside the reset too, so that a new Update-DR
  // made in the reset raises a new request, which must run after the reset;
  // the stopped run itself must not run again.
  task automatic rst_over_handshake_end();
    logic [31:0] samples[$];
    longint found;
    bit in_reset_at_update;
    int errors_before = test_errors();
    string what = "R4 rst_n of 400 cycles over the end of a TAP handshake, Update-DR in the reset";
    tap_instruction(IR_MBIST_CTRL);
    tap_request_mbist(1'b0);
    ahb_watch(REG_MBIST_STATUS, 300, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
    if (found < 0)
      fail($sformatf("%s: the first request did not start a run", what));
    fork
      pulse_rst_n(400);
      begin
        wait (rst_n === 1'b0);
        #(6.0 * TCK_PERIOD);
        tap_request_mbist(1'b0);
        #(TCK_PERIOD / 2.0);
        in_reset_at_update = internal_reset_now();
      end
    join
    if (!in_reset_at_update)
      fail($sformatf("%s: the test is wrong, the second request rose outside the internal reset", what));
    wait_internal_reset();
    wait_mbist_run({what, ", the request made in the reset"}, samples, found);
    if (samples[$] !== MBIST_DONE)
      fail($sformatf("%s: the run after the reset ends with MBIST_STATUS %08h", what, samples[$]));
    expect_no_bist({what, ", after that run"}, 1000, MBIST_DONE);
    if (test_errors() == errors_before)
      $display("R4 check passed: the TAP ended a handshake inside rst_n, and its next Update-DR in the reset ran once after it");
  endtask

  // A TAP BIST request whose Update-DR falls inside the internal reset, with
  // the TAP in Run-Test/Idle and MBIST_CTRL loaded before rst_n falls. The DR
  // scan starts 8 to 90 clk cycles after rst_n falls, and rst_n rises 0 to 3
  // tck periods after the scan ends. The poll of the TAP instruction set (IR
  // scan of MBIST_STATUS, then DR scans of 15 bits) must end with done or
  // refused within 5,000 clk cycles, and MBIST_STATUS must show it over
  // AHB-Lite too.
  task automatic tap_request_in_reset();
    int delays[4] = '{8, 35, 62, 90};
    int outcome[2] = '{0, 0};
    int errors_before = test_errors();
    foreach (delays[index]) begin
      logic [63:0] captured;
      logic [31:0] data;
      bit in_reset_at_update;
      longint poll_start;
      string what = $sformatf("TAP request with its scan %0d cycles after rst_n falls, rst_n rising %0d tck periods after the scan",
                              delays[index], index % 4);
      tap_instruction(IR_MBIST_CTRL);
      @(negedge clk);
      #(period_ns / 8.0);
      rst_n = 1'b0;
      rst_fall_time = $realtime;
      stop_at_reset = 1'b1;
      repeat (delays[index]) @(posedge clk);
      fork
        tap_request_mbist(1'b0);
        begin
          @(tap_updated);
          #(TCK_PERIOD / 2.0);
          in_reset_at_update = internal_reset_now();
        end
      join
      #((index % 4) * TCK_PERIOD);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
      if (!in_reset_at_update)
        fail($sformatf("%s: the test is wrong, the request rose outside the internal reset", what));
      poll_start = cycle;
      tap_instruction(IR_MBIST_STATUS);
      do begin
        tap_dr('0, 15, captured);
      end while (captured[12] !== 1'b1 && captured[14] !== 1'b1 && cycle - poll_start < 5000);
      if (captured[12] === 1'b1 && captured[14] !== 1'b1 && captured[11:0] === 12'h0) begin
        outcome[0]++;
      end else if (captured[14] === 1'b1 && captured[12] !== 1'b1) begin
        outcome[1]++;
      end else begin
        fail($sformatf("%s: the TAP poll reads %04h after %0d cycles, expected done or refused", what,
                       captured[14:0], cycle - poll_start));
      end
      ahb_read(REG_MBIST_STATUS, data);
      if (data !== (captured[12] === 1'b1 ? MBIST_DONE : MBIST_REFUSED))
        fail($sformatf("%s: MBIST_STATUS reads %08h over AHB-Lite after the TAP poll read %04h", what, data,
                       captured[14:0]));
      tap_move(1'b0);
    end
    if (test_errors() == errors_before)
      $display("TAP request in the reset check passed: %0d requests ran to done and %0d were refused after the reset",
               outcome[0], outcome[1]);
  endtask

  // R4: tap_trst_n alone in each phase of a TAP request. A run may start or
  // not, but the next TAP request must run with no rst_n in between.
  task automatic trst_during_tap_request();
    logic [31:0] samples[$];
    longint found;
    int outcome[2] = '{0, 0};
    int errors_before = test_errors();
    for (int step = 0; step < 12; step++) begin
      int runs;
      string what = $sformatf("R4 tap_trst_n %0d cycles after Update-DR", step * 10);
      tap_instruction(IR_MBIST_CTRL);
      fork
        tap_request_mbist(1'b0);
        begin
          @(tap_updated);
          repeat (step * 10) @(posedge clk);
          pulse_trst_n(TCK_PERIOD);
        end
        begin
          @(tap_updated);
          ahb_watch(REG_MBIST_STATUS, 400, MBIST_BUSY, MBIST_BUSY, 1'b0, samples, found);
        end
      join
      runs = rising_count(samples, MBIST_BUSY);
      if (runs > 1) begin
        fail($sformatf("%s: %0d runs", what, runs));
        break;
      end
      outcome[runs]++;
      if ((samples[$] & MBIST_BUSY) != 0) begin
        ahb_watch(REG_MBIST_STATUS, 4000, MBIST_BUSY, 32'h0, 1'b1, samples, found);
        if (found < 0)
          fail($sformatf("%s: the run does not end", what));
      end
      tap_move(1'b0);
      tap_request_mbist();
      ahb_watch(REG_MBIST_STATUS, 400, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
      if (found < 0)
        fail($sformatf("%s: the next TAP request is lost", what));
      pulse_rst_n(RESET_CYCLES);
      if (test_errors() != errors_before)
        break;
    end
    if (test_errors() == errors_before)
      $display("R4 check passed: tap_trst_n alone in each phase of a request gave %0d runs and %0d none, and the next request ran each time",
               outcome[1], outcome[0]);
  endtask

  task automatic run_resets();
    int reset_outcome[5] = '{0, 0, 0, 0, 0};
    int trst_outcome[2] = '{0, 0};
    logic [31:0] samples[$];
    logic [31:0] data;
    longint found;
    int start_cycles;
    real fractions[5] = '{0.1, 0.3, 0.45, 0.6, 0.85};
    load_case("basic");
    power_up();

    // rst_n alone in mid-traffic, TAP instruction kept
    tap_instruction(IR_BYPASS);
    release_tiles(0, tile_count);
    while (rs_next < 100)
      @(posedge clk);
    pulse_rst_n(RESET_CYCLES, 1'b1);
    replay_basic("rst_n alone in mid-traffic");
    tap_expect_bypass("TAP instruction after rst_n alone");

    // rst_n at its minimum length from idle clears the registers
    ahb_write(REG_PREDICT, 32'h0000_1234);
    ahb_write(REG_SEED, 32'h5555_AAAA);
    pulse_rst_n(RESET_CYCLES);
    expect_register_defaults($sformatf("rst_n of %0d cycles", RESET_CYCLES));

    // tap_trst_n alone in mid-traffic, with a TAP access in the first tck cycle after it
    tap_instruction(IR_IDCODE);
    release_tiles(0, tile_count);
    tap_move(1'b1);
    tap_move(1'b0);
    tap_move(1'b0);
    while (rs_next < 60) begin
      bit tdo;
      tap_clock(1'b0, $urandom_range(1), tdo);
    end
    @(negedge tap_tck);
    pulse_trst_n(TCK_PERIOD);
    tap_move(1'b0);
    tap_expect_idcode("first access after tap_trst_n");
    wait_streams_done();
    wait_not_in_flight();
    expect_register("tap_trst_n alone in mid-traffic: TILES", REG_TILES, tile_count);
    if (test_errors() == 0)
      $display("tap_trst_n alone in mid-traffic: datapath unaffected, TAP back to IDCODE");

    // both resets at their minimum length, accesses in the first cycle after each
    ahb_write(REG_PREDICT, 32'h0000_4321);
    tap_instruction(IR_BYPASS);
    fork
      pulse_rst_n(RESET_CYCLES);
      begin
        @(negedge tap_tck);
        pulse_trst_n(TCK_PERIOD);
      end
      begin
        wait (rst_n === 1'b0);
        release_tiles(0, tile_count);
        wait (rst_n === 1'b1);
        ahb_read(REG_PREDICT, data);
        if (data !== PREDICT_RESET)
          fail($sformatf("PREDICT read in the first cycle after rst_n reads %08h", data));
      end
    join
    tap_move(1'b0);
    tap_expect_idcode("first access after both resets");
    replay_basic("both resets together");

    // tap_trst_n alone leaves a running BIST, rst_n alone stops it
    ahb_write(REG_MBIST_CTRL, 32'h1);
    repeat (100) @(posedge clk);
    @(negedge tap_tck);
    pulse_trst_n(TCK_PERIOD);
    ahb_watch(REG_MBIST_STATUS, 4000, MBIST_DONE, MBIST_DONE, 1'b1, samples, found);
    if (found < 0 || samples[$] !== MBIST_DONE)
      fail("BIST did not complete across tap_trst_n");
    tap_move(1'b0);
    ahb_write(REG_MBIST_CTRL, 32'h1);
    repeat (300) @(posedge clk);
    pulse_rst_n(RESET_CYCLES);
    ahb_watch(REG_MBIST_STATUS, 200, 32'hFFFF_FFFF, 32'h0, 1'b0, samples, found);
    foreach (samples[index])
      if (samples[index] !== 32'h0) begin
        fail($sformatf("MBIST_STATUS %08h after rst_n stopped a run", samples[index]));
        break;
      end
    if (in_ready !== 1'b1)
      fail("in_ready low after rst_n stopped the BIST");

    // random start states: traffic stopped at a random point
    tap_instruction(IR_BYPASS);
    for (int trial = 0; trial < 3; trial++) begin
      int stop = $urandom_range(1200, 50);
      in_random = 1'b1;
      rs_random = 1'b1;
      oc_random = 1'b1;
      release_tiles(0, tile_count);
      tap_move(1'b1);
      tap_move(1'b0);
      tap_move(1'b0);
      for (int step = 0; step < stop / 21; step++) begin
        bit tdo;
        tap_clock(1'b0, $urandom_range(1), tdo);
      end
      stop_traffic();
      fork
        pulse_rst_n(RESET_CYCLES);
        if (trial != 1) begin
          @(negedge tap_tck);
          pulse_trst_n(TCK_PERIOD);
        end
      join
      if (trial == 1)
        tap_reset_by_tms();
      else
        tap_move(1'b0);
      tap_expect_idcode($sformatf("random start %0d", trial));
      replay_basic($sformatf("random start %0d, stopped after %0d cycles", trial, stop));
    end

    // rst_n in each cycle of a TAP to clk BIST request
    tap_instruction(IR_MBIST_CTRL);
    tap_request_mbist();
    ahb_watch(REG_MBIST_STATUS, 600, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
    if (found < 0) begin
      fail("BIST request from the TAP not seen");
      finish_bench();
    end
    start_cycles = int'(found - tap_update_cycle);
    pulse_rst_n(RESET_CYCLES);
    $display("TAP BIST request reaches busy %0d cycles after Update-DR", start_cycles);
    // A reset whose internal reset has ended before the falling edge of tck in
    // Update-DR comes before the request and must not lose it. The internal
    // reset ends two edges after rst_n rises, so three periods are allowed. A
    // reset whose rst_n falls before that edge asserts before the clk side can
    // see the request, which the TAP then keeps: it must run after the reset.
    // The clk side takes the request at the third clk edge after it rises, and
    // the internal reset asserts at the second clk edge after rst_n falls, so a
    // reset whose rst_n falls more than two clk periods after the rise asserts
    // after the run has started. It must start no run after it, whether the TAP
    // has lowered the request by then or still holds it. In between, either
    // outcome is accepted: a run that the reset ended, or one after it.
    for (int delay = 0; delay <= start_cycles + int'(4.0 * TCK_PERIOD / period_ns); delay++) begin
      int errors_before = test_errors();
      realtime update_time;
      fork
        tap_request_mbist(1'b0);
        begin
          @(tap_updated);
          update_time = $realtime;
          repeat (delay) @(posedge clk);
          pulse_rst_n(RESET_CYCLES);
        end
      join
      ahb_watch(REG_MBIST_STATUS, start_cycles + 250, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
      if (rst_rise_time + 3.0 * period_ns < update_time + TCK_PERIOD / 2.0) begin
        reset_outcome[0]++;
        if (found < 0)
          fail($sformatf("rst_n %0d cycles after Update-DR, before the request: no run", delay));
      end else if (rst_fall_time < update_time + TCK_PERIOD / 2.0) begin
        reset_outcome[1]++;
        if (found < 0)
          fail($sformatf("rst_n %0d cycles after Update-DR, before the request rose: no run after the reset", delay));
      end else if (rst_fall_time > update_time + TCK_PERIOD / 2.0 + 2.0 * period_ns) begin
        reset_outcome[2]++;
        if (found >= 0)
          fail($sformatf("rst_n %0d cycles after Update-DR, after the request was taken: a run started after the reset", delay));
      end else begin
        reset_outcome[found >= 0 ? 3 : 4]++;
      end
      if (found >= 0)
        pulse_rst_n(RESET_CYCLES);
      if (delay % 16 == 0) begin
        tap_request_mbist(1'b0);
        ahb_watch(REG_MBIST_STATUS, start_cycles + 100, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
        if (found < 0)
          fail($sformatf("rst_n %0d cycles after Update-DR: the next TAP request is lost", delay));
        pulse_rst_n(RESET_CYCLES);
        ahb_watch(REG_MBIST_STATUS, 250, 32'hFFFF_FFFF, 32'h0, 1'b0, samples, found);
      end
      if (test_errors() != errors_before)
        break;
    end
    $display("rst_n in each cycle of a TAP BIST request: %0d resets before the request ran normally, %0d with rst_n falling before the request ran after the reset, %0d after the request was taken left no run after the reset, and of the others %0d gave a run after the reset and %0d none",
             reset_outcome[0], reset_outcome[1], reset_outcome[2], reset_outcome[3], reset_outcome[4]);

    // tap_trst_n in each phase of a TAP to clk BIST request
    for (int step = 0; step < 24; step++) begin
      int errors_before = test_errors();
      int runs;
      fork
        tap_request_mbist(1'b0);
        begin
          @(tap_updated);
          repeat (step * 5) @(posedge clk);
          pulse_trst_n(TCK_PERIOD);
        end
        begin
          @(tap_updated);
          ahb_watch(REG_MBIST_STATUS, start_cycles + 300, MBIST_BUSY, MBIST_BUSY, 1'b0, samples, found);
        end
      join
      runs = rising_count(samples, MBIST_BUSY);
      if (runs > 1)
        fail($sformatf("tap_trst_n %0d cycles after Update-DR: %0d runs", step * 5, runs));
      else
        trst_outcome[runs]++;
      pulse_rst_n(RESET_CYCLES);
      tap_move(1'b0);
      tap_request_mbist();
      ahb_watch(REG_MBIST_STATUS, start_cycles + 100, MBIST_BUSY, MBIST_BUSY, 1'b1, samples, found);
      if (found < 0)
        fail($sformatf("tap_trst_n %0d cycles after Update-DR: the next TAP request is lost", step * 5));
      pulse_rst_n(RESET_CYCLES);
      if (test_errors() != errors_before)
        break;
    end
    $display("tap_trst_n in each phase of a TAP BIST request: %0d gave a run, %0d none, next request taken each time",
             trst_outcome[1], trst_outcome[0]);

    // R4 TAP to clk request against a reset of one domain
    pulse_rst_n(RESET_CYCLES);
    no_run_after_taken_request("rst_n after the last tap_trst_n trial");
    trst_after_bist();
    trst_during_tap_request();
    pulse_rst_n(RESET_CYCLES);
    rst_during_tap_request();
    pulse_rst_n(RESET_CYCLES);
    rst_after_request_tck_stopped();
    pulse_rst_n(RESET_CYCLES);
    rst_over_handshake_end();
    pulse_rst_n(RESET_CYCLES);
    tap_request_in_reset();

    // R3 rst_n between clk edges, in mid-traffic
    foreach (fractions[index])
      reset_between_edges(fractions[index]);
    if (r3_held_trials == 0)
      fail("R3: no trial had both output beats held at the reset");

    // the datapath after all of this
    pulse_rst_n(RESET_CYCLES);
    replay_basic("after the reset sweeps");
  endtask

  // MAIN
  longint watchdog_ns;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    watchdog_ns = 500_000;
    fork
      begin
        #(watchdog_ns * 1.0);
        fail($sformatf("watchdog: test %s still running after %0d ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    case (test_name)
      "workload":  run_workload();
      "latency":   run_latency();
      "weights":   run_weights();
      "random":    run_random();
      "edge":      run_edge();
      "ahb":       run_ahb();
      "tap":       run_tap();
      "mbist_ahb": run_mbist_ahb();
      "mbist_tap": run_mbist_tap();
      "resets":    run_resets();
      "sorted":    run_sorted();
      "stall":     run_stall();
      default:     fail({"unknown test ", test_name});
    endcase
    finish_bench();
  end

endmodule

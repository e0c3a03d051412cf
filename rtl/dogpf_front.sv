// Front datapath: ingress, predict, weight update, arrival buffers, cell table and scatter.
module dogpf_front #(
  parameter int CELLS = 64
) (
  // CLOCKS AND RESET
  input  logic              clk,
  input  logic              rst,
  input  logic [3:0]        lane_clk,
  input  logic              core_clk,

  // WEST STREAM
  input  logic              in_valid,
  input  logic [255:0]      in_data,
  output logic              in_ready,

  // OCCUPANCY
  output logic              oc_valid,
  output logic [63:0]       oc_data,
  input  logic              oc_ready,

  // CONFIGURATION
  input  logic [7:0]        cfg_dt,
  input  logic [2:0]        cfg_pos_shift,
  input  logic [2:0]        cfg_vel_shift,
  input  logic              cfg_noise_en,
  input  logic [31:0]       cfg_seed,
  input  logic              seed_load,

  // CONTROL
  input  logic              bist_busy,
  output logic              front_busy,
  output logic              front_active,

  // ARRIVAL BUFFERS
  output logic [3:0]        arr_ce,
  output logic [3:0]        arr_we,
  output logic [3:0][7:0]   arr_addr,
  output logic [3:0][127:0] arr_wdata,
  input  logic [3:0][127:0] arr_rdata,

  // SCATTER
  output logic              sc_start,
  output logic              sc_set,
  output logic [25:0]       sc_w,
  output logic              sc_beat,
  output logic [3:0]        sc_valid,
  output logic [3:0][9:0]   sc_slot,
  output logic [3:0][63:0]  sc_particle,
  output logic              sc_last,
  input  logic              sc_hold,
  input  logic              sc_hold_next,
  input  logic [1:0]        set_free,
  input  logic [1:0]        set_free_next
);

  localparam int COLS = (CELLS > 64) ? 16 : 8;
  localparam int XB = $clog2(COLS);
  localparam int YB = $clog2(CELLS / COLS);
  localparam int CB = $clog2(CELLS);
  localparam logic [3:0][31:0] SALT = {32'hC2B2AE35, 32'h85EBCA6B, 32'h7F4A7C15, 32'h9E3779B9};

  // INGRESS
  logic                   first_particle_open;
  logic [1:0]             read_tile;
  logic [6:0]             read_words;
  logic                   tile_begin;
  logic                   particle_begin;
  logic [255:0]           beat_data;
  logic                   beat_particle;
  logic                   beat_last;
  logic                   beat_parity;
  logic [7:0]             beat_index;
  logic                   lookup_parity;
  logic [CELLS-1:0][15:0] likelihood;

  dogpf_ingress #(
    .CELLS (CELLS)
  ) u_ingress (
    .clk                 (clk),
    .core_clk            (core_clk),
    .rst                 (rst),
    .in_valid            (in_valid),
    .in_data             (in_data),
    .in_ready            (in_ready),
    .bist_busy           (bist_busy),
    .first_particle_open (first_particle_open),
    .read_tile           (read_tile),
    .read_words          (read_words),
    .tile_begin          (tile_begin),
    .particle_begin      (particle_begin),
    .beat_data           (beat_data),
    .beat_particle       (beat_particle),
    .beat_last           (beat_last),
    .beat_parity         (beat_parity),
    .beat_index          (beat_index),
    .lookup_parity       (lookup_parity),
    .likelihood          (likelihood)
  );

  // ARRIVAL CONTROL
  logic       pair_load;
  logic       buffer_load;
  logic       merge_valid;
  logic [5:0] predicted_same;
  logic [3:0][2:0] merge_same;
  logic       accumulate;
  logic       accumulate_last;
  logic       go;
  logic       go_parity;
  logic       read_active;
  logic       port_ce_next;
  logic       port_we_next;
  logic [7:0] port_addr_next;
  logic [2:0] queue_load;
  logic       queue_shift;
  logic       head_half;
  logic       head_valid;
  logic       head_first;
  logic       head_last;
  logic       head_parity;
  logic [1:0][5:0] return_same;
  logic [5:0] head_same;
  logic       take;

  dogpf_arrival_control u_arrival_control (
    .clk             (clk),
    .rst             (rst),
    .beat_particle   (beat_particle),
    .beat_last       (beat_last),
    .beat_parity     (beat_parity),
    .beat_index      (beat_index),
    .lookup_parity   (lookup_parity),
    .pair_load       (pair_load),
    .buffer_load     (buffer_load),
    .merge_valid     (merge_valid),
    .predicted_same  (predicted_same),
    .merge_same      (merge_same),
    .accumulate      (accumulate),
    .accumulate_last (accumulate_last),
    .go              (go),
    .go_parity       (go_parity),
    .read_active     (read_active),
    .read_tile       (read_tile),
    .read_words      (read_words),
    .port_ce_next    (port_ce_next),
    .port_we_next    (port_we_next),
    .port_addr_next  (port_addr_next),
    .queue_load      (queue_load),
    .queue_shift     (queue_shift),
    .head_half       (head_half),
    .head_valid      (head_valid),
    .head_first      (head_first),
    .head_last       (head_last),
    .head_parity     (head_parity),
    .return_same     (return_same),
    .head_same       (head_same),
    .take            (take)
  );

  // LANES
  logic [3:0][63:0]  stored_particle;
  logic [3:0]        stored_inside;
  logic [3:0][63:0]  head_particle;
  logic [3:0][63:0]  staged_particle;
  logic [3:0][25:0]  base_weight;
  logic [3:0][17:0]  below_weight;
  logic [3:0][17:0]  through_weight;
  logic [25:0]       offset;
  logic [9:0][25:0]  divisor;
  logic              slot_enable;
  logic              advance;
  logic              advance_next;
  logic [3:0]        lane_advance;
  logic              core_advance;
  logic [3:0][CB-1:0] arrival_cell;
  logic [3:0][15:0]   arrival_weight;
  logic [3:0][CB-1:0] head_cell;
  logic [3:0][15:0]   head_weight;

  logic [3:0][CB-1:0] predicted_cell;
  logic [3:0]         predicted_inside;

  // ADVANCE COPIES
  // advance enables about 1,600 registers in every lane and 1,500 in the cell
  // table. Each lane and the cell table take a copy of it on their own gated
  // clock, so each copy drives one group and none is merged with another.
  // A copy holds over a closed gate, which is exact because advance is 1
  // whenever the gates are closed (checked below).
  always_ff @(posedge core_clk) begin
    if (rst)
      core_advance <= 1'b1;
    else
      core_advance <= advance_next;
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_lane
    logic [11:0] x_new;
    logic [11:0] y_new;
    logic [11:0] vx_new;
    logic [11:0] vy_new;
    logic [15:0] w_old;
    logic        in_tile;

    always_ff @(posedge lane_clk[lane]) begin
      if (rst)
        lane_advance[lane] <= 1'b1;
      else
        lane_advance[lane] <= advance_next;
    end

    dogpf_predict #(
      .CELLS (CELLS),
      .SALT  (SALT[lane])
    ) u_predict (
      .clk       (lane_clk[lane]),
      .rst       (rst),
      .dt        (cfg_dt),
      .pos_shift (cfg_pos_shift),
      .vel_shift (cfg_vel_shift),
      .noise_en  (cfg_noise_en),
      .seed      (cfg_seed),
      .seed_load (seed_load),
      .particle  (beat_data[64 * lane +: 64]),
      .step      (beat_particle),
      .x_out     (x_new),
      .y_out     (y_new),
      .vx_out    (vx_new),
      .vy_out    (vy_new),
      .w_out     (w_old),
      .in_tile   (in_tile)
    );

    dogpf_weight #(
      .CELLS (CELLS)
    ) u_weight (
      .clk        (lane_clk[lane]),
      .likelihood (likelihood),
      .x_in       (x_new),
      .y_in       (y_new),
      .vx_in      (vx_new),
      .vy_in      (vy_new),
      .w_in       (w_old),
      .in_tile_in (in_tile),
      .particle   (stored_particle[lane]),
      .in_tile    (stored_inside[lane])
    );

    dogpf_arrival u_arrival (
      .clk             (lane_clk[lane]),
      .rst             (rst),
      .particle        (stored_particle[lane]),
      .pair_load       (pair_load),
      .buffer_load     (buffer_load),
      .port_ce_next    (port_ce_next),
      .port_we_next    (port_we_next),
      .port_addr_next  (port_addr_next),
      .arr_ce          (arr_ce[lane]),
      .arr_we          (arr_we[lane]),
      .arr_addr        (arr_addr[lane]),
      .arr_wdata       (arr_wdata[lane]),
      .arr_rdata       (arr_rdata[lane]),
      .queue_load      (queue_load),
      .queue_shift     (queue_shift),
      .head_half       (head_half),
      .take            (take),
      .advance         (lane_advance[lane]),
      .head_particle   (head_particle[lane]),
      .staged_particle (staged_particle[lane])
    );

    assign predicted_cell[lane] = {y_new[8 +: YB], x_new[8 +: XB]};
    assign predicted_inside[lane] = in_tile;

    // The cell of a stored particle follows from its position bits. A
    // particle outside the tile may alias a cell, but its weight is 0.
    assign arrival_cell[lane] = {stored_particle[lane][20 +: YB], stored_particle[lane][8 +: XB]};
    assign arrival_weight[lane] = stored_particle[lane][63:48];
    assign head_cell[lane] = {head_particle[lane][20 +: YB], head_particle[lane][8 +: XB]};
    assign head_weight[lane] = head_particle[lane][63:48];

    dogpf_scatter u_scatter (
      .clk             (lane_clk[lane]),
      .advance         (lane_advance[lane]),
      .staged_particle (staged_particle[lane]),
      .base_weight     (base_weight[lane]),
      .below_weight    (below_weight[lane]),
      .through_weight  (through_weight[lane]),
      .offset          (offset),
      .divisor         (divisor),
      .slot_enable     (slot_enable),
      .sc_valid        (sc_valid[lane]),
      .sc_slot         (sc_slot[lane]),
      .sc_particle     (sc_particle[lane])
    );
  end

  // SAME-CELL FLAGS
  // Pairs (0,1), (0,2), (0,3), (1,2), (1,3) and (2,3). For the accumulate
  // they are formed after predict and count only particles inside the tile.
  // For the scatter they are formed from the returning words of each half.
  function automatic logic [5:0] pairs(input logic [3:0][CB-1:0] cells, input logic [3:0] valid);
    pairs = {cells[2] == cells[3] && valid[2] && valid[3], cells[1] == cells[3] && valid[1] && valid[3],
             cells[1] == cells[2] && valid[1] && valid[2], cells[0] == cells[3] && valid[0] && valid[3],
             cells[0] == cells[2] && valid[0] && valid[2], cells[0] == cells[1] && valid[0] && valid[1]};
  endfunction

  assign predicted_same = pairs(predicted_cell, predicted_inside);

  for (genvar half = 0; half < 2; half++) begin : g_half
    logic [3:0][CB-1:0] return_cell;

    for (genvar lane = 0; lane < 4; lane++) begin : g_cell
      assign return_cell[lane] = {arr_rdata[lane][64 * half + 20 +: YB], arr_rdata[lane][64 * half + 8 +: XB]};
    end

    assign return_same[half] = pairs(return_cell, 4'b1111);
  end

  // TILE CONTROL
  logic                       snapshot;
  logic [$clog2(CELLS)-1:1]   select_low;
  logic [$clog2(CELLS)-1:1]   select_high;
  logic                       add_low;
  logic                       add_high;
  logic                       scan_done;
  logic                       report_start;
  logic [15:0]                tile_number;
  logic                       weight_load;
  logic                       tile_scattered;
  logic                       tile_reported;

  dogpf_tile_control #(
    .CELLS (CELLS)
  ) u_tile_control (
    .clk                 (clk),
    .rst                 (rst),
    .tile_begin          (tile_begin),
    .particle_begin      (particle_begin),
    .accumulate          (accumulate),
    .accumulate_last     (accumulate_last),
    .first_particle_open (first_particle_open),
    .snapshot            (snapshot),
    .select_low          (select_low),
    .select_high         (select_high),
    .add_low             (add_low),
    .add_high            (add_high),
    .scan_done           (scan_done),
    .report_start        (report_start),
    .tile_number         (tile_number),
    .read_active         (read_active),
    .weight_load         (weight_load),
    .go                  (go),
    .go_parity           (go_parity),
    .tile_scattered      (tile_scattered),
    .tile_reported       (tile_reported),
    .front_busy          (front_busy)
  );

  // Every gated register changes only while a tile is in the front, and the
  // first beat marks the block busy in the cycle that it reaches predict.
  assign front_active = front_busy;

  // CELL TABLE
  logic [25:0]            total_weight;
  logic [CELLS-1:0][25:0] prefix_mass;
  logic [CELLS-1:0][10:0] snap_count;

  dogpf_cell_table #(
    .CELLS (CELLS)
  ) u_cell_table (
    .clk              (core_clk),
    .rst              (rst),
    .arrival_cell     (arrival_cell),
    .arrival_weight   (arrival_weight),
    .arrival_inside   (stored_inside),
    .merge_valid      (merge_valid),
    .merge_same       (merge_same),
    .snapshot         (snapshot),
    .select_low       (select_low),
    .select_high      (select_high),
    .add_low          (add_low),
    .add_high         (add_high),
    .total_weight     (total_weight),
    .prefix_mass      (prefix_mass),
    .snap_count       (snap_count),
    .advance          (core_advance),
    .take             (take),
    .weight_load      (weight_load),
    .head_cell        (head_cell),
    .head_same        (head_same),
    .head_weight      (head_weight),
    .base_weight      (base_weight),
    .below_weight     (below_weight),
    .through_weight   (through_weight)
  );

  // COMB OFFSET
  logic [25:0] comb_offset;

  dogpf_comb_offset u_comb_offset (
    .clk          (core_clk),
    .rst          (rst),
    .seed         (cfg_seed),
    .seed_load    (seed_load),
    .snapshot     (snapshot),
    .total_weight (total_weight),
    .offset       (comb_offset)
  );

  // SCATTER CONTROL
  dogpf_scatter_control u_scatter_control (
    .clk            (clk),
    .core_clk       (core_clk),
    .rst            (rst),
    .head_valid     (head_valid),
    .head_first     (head_first),
    .head_last      (head_last),
    .head_parity    (head_parity),
    .scan_done      (scan_done),
    .advance        (advance),
    .advance_next   (advance_next),
    .take           (take),
    .weight_load    (weight_load),
    .total_weight   (total_weight),
    .comb_offset    (comb_offset),
    .offset         (offset),
    .divisor        (divisor),
    .slot_enable    (slot_enable),
    .sc_hold        (sc_hold),
    .sc_hold_next   (sc_hold_next),
    .set_free       (set_free),
    .set_free_next  (set_free_next),
    .sc_start       (sc_start),
    .sc_set         (sc_set),
    .sc_w           (sc_w),
    .sc_beat        (sc_beat),
    .sc_last        (sc_last),
    .tile_scattered (tile_scattered)
  );

  // OCCUPANCY
  dogpf_occupancy #(
    .CELLS (CELLS)
  ) u_occupancy (
    .clk         (core_clk),
    .rst         (rst),
    .start       (report_start),
    .tile_number (tile_number),
    .prefix_mass (prefix_mass),
    .snap_count  (snap_count),
    .oc_valid    (oc_valid),
    .oc_data     (oc_data),
    .oc_ready    (oc_ready),
    .finished    (tile_reported)
  );

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) core_advance == advance && lane_advance == {4{advance}});

endmodule

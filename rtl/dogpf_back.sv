// Back end of the particle filter, from the scatter beats to the resampled stream.
module dogpf_back (
  input  logic                   clk,
  input  logic                   rst,
  input  logic [3:0]             lane_clk,
  input  logic                   core_clk,

  // SCATTER
  input  logic                   sc_start,
  input  logic                   sc_set,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [25:0]            sc_w,           // only W >> 10 is kept
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic                   sc_beat,
  input  logic [3:0]             sc_valid,
  input  logic [3:0][9:0]        sc_slot,
  input  logic [3:0][63:0]       sc_particle,
  input  logic                   sc_last,
  output logic                   sc_hold,
  output logic                   sc_hold_next,
  output logic [1:0]             set_free,
  output logic [1:0]             set_free_next,

  // RESAMPLED PARTICLES
  output logic                   rs_valid,
  output logic [255:0]           rs_data,
  input  logic                   rs_ready,

  // SORTED BANKS
  output logic [3:0][1:0]        bank_ce,
  output logic [3:0][1:0]        bank_we,
  output logic [3:0][1:0][7:0]   bank_addr,
  output logic [3:0][1:0][63:0]  bank_wdata,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [3:0][1:0][63:0]  bank_rdata,     // the weight field holds only t
  /* verilator lint_on UNUSEDSIGNAL */

  // STATUS
  output logic [1:0]             conflict_inc,
  output logic                   tile_done,
  output logic                   back_busy,
  output logic                   back_active
);

  localparam int QUEUE_DEPTH = 12;    // eight entries of backlog and one beat, a multiple of 4 from 8

  // ROUTER
  logic [3:0][1:0]       pop;
  logic [3:0][1:0][57:0] head;
  logic [1:0]            last_push;
  logic                  beat_pending;

  dogpf_router #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_router (
    .clk          (clk),
    .rst          (rst),
    .lane_clk     (lane_clk),
    .sc_start     (sc_start),
    .sc_set       (sc_set),
    .sc_beat      (sc_beat),
    .sc_valid     (sc_valid),
    .sc_slot      (sc_slot),
    .sc_particle  (sc_particle),
    .sc_last      (sc_last),
    .sc_hold      (sc_hold),
    .sc_hold_next (sc_hold_next),
    .conflict_inc (conflict_inc),
    .pop          (pop),
    .head         (head),
    .last_push    (last_push),
    .beat_pending (beat_pending)
  );

  // BANK SETS
  logic [1:0]       set_full;
  logic [1:0]       read_start;
  logic [1:0]       read_end;
  logic [1:0][15:0] mean_weight;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic queues_empty;

    assign queues_empty = !(pop[0][s] || pop[1][s] || pop[2][s] || pop[3][s]);

    dogpf_bank_set u_set (
      .clk          (clk),
      .rst          (rst),
      .start        (sc_start && (sc_set == 1'(s))),
      .start_weight (sc_w[25:10]),
      .last_push    (last_push[s]),
      .queues_empty (queues_empty),
      .read_start   (read_start[s]),
      .read_end     (read_end[s]),
      .free         (set_free[s]),
      .free_next    (set_free_next[s]),
      .full         (set_full[s]),
      .mean_weight  (mean_weight[s])
    );
  end

  // BANK PORTS
  logic       read_issue;
  logic       read_set;
  logic [7:0] read_row;
  logic [3:0] written;

  logic [3:0][1:0][49:0] read_data;

  for (genvar l = 0; l < 4; l++) begin : g_bank
    logic [1:0][49:0] write_data;

    assign bank_wdata[l][0] = {14'd0, write_data[0]};
    assign bank_wdata[l][1] = {14'd0, write_data[1]};
    assign read_data[l][0] = bank_rdata[l][0][49:0];
    assign read_data[l][1] = bank_rdata[l][1][49:0];

    dogpf_bank_write u_write (
      .clk        (clk),
      .data_clk   (lane_clk[l]),
      .rst        (rst),
      .pop        (pop[l]),
      .head       (head[l]),
      .read_issue (read_issue),
      .read_set   (read_set),
      .read_row   (read_row),
      .written    (written[l]),
      .bank_ce    (bank_ce[l]),
      .bank_we    (bank_we[l]),
      .bank_addr  (bank_addr[l]),
      .bank_wdata (write_data)
    );
  end

  // RESAMPLER
  logic             take;
  logic             rows_pending;
  logic             fill_valid;
  logic             fill_last;
  logic [15:0]      fill_weight;
  logic [3:0][47:0] fill_row;

  dogpf_resampler u_resampler (
    .clk          (clk),
    .core_clk     (core_clk),
    .rst          (rst),
    .set_full     (set_full),
    .mean_weight  (mean_weight),
    .read_start   (read_start),
    .read_end     (read_end),
    .rows_pending (rows_pending),
    .read_issue   (read_issue),
    .read_set     (read_set),
    .read_row     (read_row),
    .written      (written),
    .read_data    (read_data),
    .take         (take),
    .fill_valid   (fill_valid),
    .fill_last    (fill_last),
    .fill_weight  (fill_weight),
    .fill_row     (fill_row)
  );

  // PACKER
  logic rs_pending;

  dogpf_packer u_packer (
    .clk         (clk),
    .core_clk    (core_clk),
    .rst         (rst),
    .fill_valid  (fill_valid),
    .fill_last   (fill_last),
    .fill_weight (fill_weight),
    .fill_row    (fill_row),
    .take        (take),
    .rs_valid    (rs_valid),
    .rs_data     (rs_data),
    .rs_ready    (rs_ready),
    .tile_done   (tile_done),
    .pending     (rs_pending)
  );

  // STATUS
  // The router's input register is on the free-running clock, so a scatter beat needs no open
  // gate. Every gated register changes only while a set is in use, a row is read or a beat waits.
  assign back_busy = !set_free[0] || !set_free[1] || rows_pending || rs_pending;
  assign back_active = back_busy || beat_pending;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(sc_start && !set_free[sc_set]));

endmodule

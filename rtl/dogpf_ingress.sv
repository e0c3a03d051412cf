// Input register, tile framer and the two likelihood tables used in turn.
module dogpf_ingress #(
  parameter int CELLS = 64
) (
  input  logic                   clk,
  input  logic                   core_clk,
  input  logic                   rst,

  // WEST STREAM
  input  logic                   in_valid,
  input  logic [255:0]           in_data,
  output logic                   in_ready,

  // ACCEPTANCE
  input  logic                   bist_busy,
  input  logic                   first_particle_open,
  input  logic [1:0]             read_tile,
  input  logic [6:0]             read_words,
  output logic                   tile_begin,
  output logic                   particle_begin,

  // INPUT REGISTER
  output logic [255:0]           beat_data,
  output logic                   beat_particle,
  output logic                   beat_last,
  output logic                   beat_parity,
  output logic [7:0]             beat_index,

  // LIKELIHOODS
  input  logic                   lookup_parity,
  output logic [CELLS-1:0][15:0] likelihood
);

  localparam int HEADERS = CELLS / 16;
  localparam int BEATS = HEADERS + 256;
  localparam int HB = (HEADERS > 1) ? $clog2(HEADERS) : 1;

  // FRAMER
  logic [8:0] beat_count;
  logic [1:0] arrival_tile;
  logic       ready;
  logic       take;
  logic       at_last;
  logic [8:0] count_taken;
  logic [1:0] tile_taken;
  logic       ready_taken;
  logic       ready_held;

  assign in_ready = ready & ~rst & ~bist_busy;
  assign take = in_valid & in_ready;
  assign at_last = beat_count == 9'(BEATS - 1);
  assign count_taken = at_last ? 9'd0 : beat_count + 9'd1;
  assign tile_taken = at_last ? arrival_tile + 2'd1 : arrival_tile;
  assign particle_begin = take & (beat_count == 9'(HEADERS));

  // A particle beat is taken only when its arrival word has been read by the
  // tile two before, and the first particle beat also waits for the cell
  // table (DR2). Both outcomes are formed from registers and selected by the
  // handshake at the end, because in_valid arrives late in the cycle.
  function automatic logic beat_open(input logic [8:0] count, input logic [1:0] tile,
                                     input logic [1:0] reading, input logic [6:0] words,
                                     input logic first_open);
    logic [6:0] word;
    logic [1:0] distance;
    word = 7'((count - 9'(HEADERS)) >> 1);
    distance = tile - reading;
    beat_open = 1'b1;
    if (count >= 9'(HEADERS)) begin
      if (distance == 2'd3)
        beat_open = 1'b0;
      if (distance == 2'd2 && words <= word)
        beat_open = 1'b0;
      if (count == 9'(HEADERS) && !first_open)
        beat_open = 1'b0;
    end
  endfunction

  assign ready_taken = beat_open(count_taken, tile_taken, read_tile, read_words, first_particle_open);
  assign ready_held = beat_open(beat_count, arrival_tile, read_tile, read_words, first_particle_open);

  always_ff @(posedge clk) begin
    if (rst) begin
      beat_count <= '0;
      arrival_tile <= '0;
      ready <= 1'b1;
    end else begin
      if (take) begin
        beat_count <= count_taken;
        arrival_tile <= tile_taken;
      end
      ready <= take ? ready_taken : ready_held;
    end
  end

  // INPUT REGISTER
  logic          header_valid;
  logic [HB-1:0] header_index;

  always_ff @(posedge clk) begin
    beat_data <= in_data;
    beat_last <= at_last;
    beat_parity <= arrival_tile[0];
    beat_index <= 8'(beat_count - 9'(HEADERS));
    header_index <= HB'(beat_count);
  end

  // The first beat of a tile is registered before it reaches the busy
  // count, because in_valid arrives late in the cycle.
  always_ff @(posedge clk) begin
    if (rst) begin
      beat_particle <= 1'b0;
      header_valid <= 1'b0;
      tile_begin <= 1'b0;
    end else begin
      beat_particle <= take & (beat_count >= 9'(HEADERS));
      header_valid <= take & (beat_count < 9'(HEADERS));
      tile_begin <= take & (beat_count == 9'd0);
    end
  end

  // LIKELIHOOD TABLES
  logic [1:0][CELLS-1:0][15:0] table_word;

  for (genvar set = 0; set < 2; set++) begin : g_table
    for (genvar c = 0; c < CELLS; c++) begin : g_cell
      always_ff @(posedge core_clk) begin
        if (header_valid && beat_parity == set[0] && header_index == HB'(c / 16))
          table_word[set][c] <= beat_data[16 * (c % 16) +: 16];
      end
    end
  end

  assign likelihood = lookup_parity ? table_word[1] : table_word[0];

endmodule

// Occupancy stream: one beat per cell from the snapshot, cell 0 first.
module dogpf_occupancy #(
  parameter int CELLS = 64
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [15:0]            tile_number,
  input  logic [CELLS-1:0][25:0] prefix_mass,
  input  logic [CELLS-1:0][10:0] snap_count,
  output logic                   oc_valid,
  output logic [63:0]            oc_data,
  input  logic                   oc_ready,
  output logic                   finished
);

  localparam int CB = $clog2(CELLS);

  // CELL WALK
  // The snapshot holds inclusive prefix sums, so the mass of a cell is its
  // prefix less the one before it. The difference is registered before the
  // output queue, which stands at the far edge of the block.
  logic          walking;
  logic [CB-1:0] pointer;
  logic          held;
  logic [25:0]   held_prefix;
  logic [25:0]   held_before;
  logic [10:0]   held_count;
  logic [CB-1:0] held_cell;
  logic          held_last;
  logic          ready;
  logic [25:0]   ready_mass;
  logic [10:0]   ready_count;
  logic [CB-1:0] ready_cell;
  logic          ready_last;
  logic          out_free;
  logic          move;
  logic          advance;
  logic          fetch;
  logic [1:0][63:0] entry_data;       // output queue
  logic [1:0]       entry_last;
  logic             write_slot;
  logic             read_slot;
  logic [1:0]       queued;
  logic             take;

  assign out_free = (queued != 2'd2);
  assign move = ready & out_free;
  assign advance = held & (~ready | move);
  assign fetch = walking & (~held | advance);

  always_ff @(posedge clk) begin
    if (rst) begin
      walking <= 1'b0;
      pointer <= '0;
      held <= 1'b0;
      ready <= 1'b0;
    end else begin
      if (start) begin
        walking <= 1'b1;
        pointer <= '0;
      end else if (fetch) begin
        pointer <= pointer + CB'(1);
        if (pointer == CB'(CELLS - 1))
          walking <= 1'b0;
      end
      if (fetch)
        held <= 1'b1;
      else if (advance)
        held <= 1'b0;
      if (advance)
        ready <= 1'b1;
      else if (move)
        ready <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      held_prefix <= prefix_mass[pointer];
      held_before <= (pointer == '0) ? 26'd0 : held_prefix;
      held_count <= snap_count[pointer];
      held_cell <= pointer;
      held_last <= pointer == CB'(CELLS - 1);
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      ready_mass <= held_prefix - held_before;
      ready_count <= held_count;
      ready_cell <= held_cell;
      ready_last <= held_last;
    end
  end

  // OUTPUT QUEUE
  // Two entries, so that oc_ready only moves the read side and never reaches
  // the walk's enables. The port reaches the far edge of the block.
  assign oc_valid = (queued != 2'd0);
  assign oc_data = entry_data[read_slot];
  assign take = oc_valid & oc_ready;

  always_ff @(posedge clk) begin
    if (rst) begin
      write_slot <= 1'b0;
      read_slot <= 1'b0;
      queued <= 2'd0;
    end else begin
      if (move)
        write_slot <= ~write_slot;
      if (take)
        read_slot <= ~read_slot;
      queued <= queued + 2'(move) - 2'(take);
    end
  end

  always_ff @(posedge clk) begin
    if (move) begin
      entry_data[write_slot] <= {tile_number, 8'(ready_cell), 3'd0, ready_count, ready_mass};
      entry_last[write_slot] <= ready_last;
    end
  end

  // The end of the tile is registered, so oc_ready reaches only the queue.
  always_ff @(posedge clk) begin
    if (rst)
      finished <= 1'b0;
    else
      finished <= take & entry_last[read_slot];
  end

endmodule

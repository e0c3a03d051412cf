// State and total weight of one bank set, from the start of its scatter to its last row read.
module dogpf_bank_set (
  input  logic        clk,
  input  logic        rst,
  input  logic        start,
  input  logic [15:0] start_weight,    // W >> 10 of the tile
  input  logic        last_push,
  input  logic        queues_empty,
  input  logic        read_start,
  input  logic        read_end,
  output logic        free,
  output logic        free_next,
  output logic        full,
  output logic [15:0] mean_weight
);

  // The set is taken as full a fixed two cycles after its last beat has entered the queues, and
  // only once they are empty. The fixed wait keeps the latency of a tile without conflicts the
  // same whether or not its last beat wrote anything.
  logic pushed;
  logic settled;
  logic ready;
  logic full_flag;
  logic [15:0] weight;

  assign ready = settled && queues_empty;
  assign full = full_flag || ready;

  // The next value of free is an output too, because the scatter control
  // registers its stall from it.
  assign free_next = rst || read_end || (free && !start);

  always_ff @(posedge clk) begin
    if (rst) begin
      pushed <= 1'b0;
      settled <= 1'b0;
      full_flag <= 1'b0;
    end else begin
      pushed <= last_push;
      if (pushed) begin
        settled <= 1'b1;
      end else if (ready) begin
        settled <= 1'b0;
      end
      if (read_start) begin
        full_flag <= 1'b0;
      end else if (ready) begin
        full_flag <= 1'b1;
      end
    end
    free <= free_next;
  end

  // TOTAL WEIGHT
  always_ff @(posedge clk) begin
    if (start) begin
      weight <= start_weight;
    end
  end

  assign mean_weight = weight;

endmodule

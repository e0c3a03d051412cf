// Write queues of one sorted bank, one for each bank set, taking up to four particles a cycle.
module dogpf_bank_queue #(
  parameter int DEPTH = 12
) (
  input  logic              clk,
  input  logic              data_clk,
  input  logic              rst,

  // BEAT ENTERING THE QUEUES
  input  logic              enter_set,
  input  logic [3:0]        enter_match,
  input  logic [3:0][1:0]   enter_rank,
  input  logic [3:0][57:0]  lane_entry,
  input  logic [2:0]        ahead_count,     // particles of the next beat that may come here
  output logic [1:0]        nearly_full,     // under four entries free after this beat and the next

  // POP
  output logic [1:0]        pop,
  output logic [1:0][57:0]  head
);

  // Each queue is four interleaved columns, and entry n goes to column n mod 4. A column then
  // takes at most one particle a cycle, so an entry loads from its column bus alone.
  localparam int ROWS = DEPTH / 4;
  localparam logic [4:0] LIMIT = 5'(DEPTH - 4);

  logic [1:0][1:0] column_next;    // column of the next entry
  logic [2:0]      enter_count;

  assign enter_count = 3'(enter_match[0]) + 3'(enter_match[1]) + 3'(enter_match[2]) + 3'(enter_match[3]);

  // COLUMN SELECT
  // The beat comes from the router's pick register, so the column of every particle is decoded
  // and loaded in the same cycle.
  logic [1:0]       column_base;
  logic [3:0][3:0]  column_select;    // [column][lane]
  logic [3:0][57:0] column_data;

  assign column_base = enter_set ? column_next[1] : column_next[0];

  for (genvar q = 0; q < 4; q++) begin : g_column_data
    logic [57:0] data;

    for (genvar k = 0; k < 4; k++) begin : g_lane
      assign column_select[q][k] = enter_match[k] && (2'(column_base + enter_rank[k]) == 2'(q));
    end

    always_comb begin
      data = '0;
      for (int k = 0; k < 4; k++) begin
        if (column_select[q][k]) begin
          data = data | lane_entry[k];
        end
      end
    end

    assign column_data[q] = data;
  end

  // QUEUES OF BOTH SETS
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic                   push_here;
    logic [DEPTH-1:0]       head_entry;
    logic [4:0]             occupancy;
    logic [4:0]             occupancy_next;
    logic [DEPTH-1:0][57:0] store;          // entry 4 * row + column

    assign push_here = (enter_set == 1'(s)) && (enter_match != 4'b0000);
    assign pop[s] = (occupancy != 5'd0);

    assign occupancy_next = occupancy + (push_here ? {2'b00, enter_count} : 5'd0) - {4'd0, pop[s]};
    assign nearly_full[s] = (occupancy_next + {2'b00, ahead_count}) > LIMIT;

    always_ff @(posedge clk) begin
      if (rst) begin
        column_next[s] <= 2'd0;
        occupancy <= 5'd0;
        head_entry <= DEPTH'(1);
      end else begin
        if (push_here) begin
          column_next[s] <= column_next[s] + enter_count[1:0];
        end
        occupancy <= occupancy_next;
        if (pop[s]) begin
          head_entry <= {head_entry[DEPTH-2:0], head_entry[DEPTH-1]};
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) occupancy <= 5'(DEPTH));

    // COLUMNS
    for (genvar q = 0; q < 4; q++) begin : g_column
      logic            write;
      logic [ROWS-1:0] write_row;

      assign write = (enter_set == 1'(s)) && (column_select[q] != 4'b0000);

      always_ff @(posedge clk) begin
        if (rst) begin
          write_row <= ROWS'(1);
        end else if (write) begin
          write_row <= {write_row[ROWS-2:0], write_row[ROWS-1]};
        end
      end

      for (genvar r = 0; r < ROWS; r++) begin : g_row
        always_ff @(posedge data_clk) begin
          if (write && write_row[r]) begin
            store[4*r+q] <= column_data[q];
          end
        end
      end
    end

    // HEAD
    logic [57:0] head_word;

    always_comb begin
      head_word = '0;
      for (int i = 0; i < DEPTH; i++) begin
        if (head_entry[i]) begin
          head_word = head_word | store[i];
        end
      end
    end

    assign head[s] = head_word;
  end

endmodule

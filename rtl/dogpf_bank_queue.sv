// Write queues of one sorted bank, one for each bank set, taking up to four particles a cycle.
module dogpf_bank_queue #(
  parameter int DEPTH = 12
) (
  input  logic              clk,
  input  logic              data_clk,
  input  logic              rst,

  // BEAT ENTERING THE ROUTER
  input  logic              enter_set,
  input  logic [3:0]        enter_match,
  input  logic [3:0][1:0]   enter_rank,
  output logic [1:0]        nearly_full,     // under four entries free if the beat is for this set

  // PUSH
  input  logic              push_valid,
  input  logic              push_set,
  input  logic [2:0]        push_count,
  input  logic [3:0][57:0]  lane_entry,

  // POP
  output logic [1:0]        pop,
  output logic [1:0][57:0]  head
);

  // Each queue is four interleaved columns, and entry n goes to column n mod 4. A column then
  // takes at most one particle a cycle, so an entry loads from its column bus alone.
  localparam int ROWS = DEPTH / 4;
  localparam logic [4:0] LIMIT = 5'(DEPTH - 4);

  logic [1:0][1:0] column_next;    // column of the next entry

  // COLUMN SELECT
  // The column of every particle is found while the beat enters the router, from the column
  // pointer as it will be after this cycle's push. The push itself is then a plain AND-OR.
  // Both sets are worked out and the late enter_set picks one.
  logic [1:0][1:0]      column_after;
  logic [1:0][3:0][3:0] select_set;       // [set][column][lane]
  logic [3:0][3:0]      select_next;
  logic [3:0][3:0]      column_select;
  logic [1:0][3:0]      write_next;
  logic [1:0][3:0]      column_write;     // [set][column]

  for (genvar s = 0; s < 2; s++) begin : g_after
    logic pushing;

    assign pushing = push_valid && (push_set == 1'(s));
    assign column_after[s] = pushing ? 2'(column_next[s] + push_count[1:0]) : column_next[s];

    for (genvar q = 0; q < 4; q++) begin : g_column
      for (genvar k = 0; k < 4; k++) begin : g_lane
        assign select_set[s][q][k] = enter_match[k] && (2'(column_after[s] + enter_rank[k]) == 2'(q));
      end

      assign write_next[s][q] = (enter_set == 1'(s)) && (select_set[s][q] != 4'b0000);
    end
  end

  assign select_next = enter_set ? select_set[1] : select_set[0];

  always_ff @(posedge clk) begin
    if (rst) begin
      column_select <= '0;
      column_write <= '0;
    end else begin
      column_select <= select_next;
      column_write <= write_next;
    end
  end

  // CROSSBAR TO THE COLUMNS
  logic [3:0][57:0] column_data;

  for (genvar q = 0; q < 4; q++) begin : g_column_data
    logic [57:0] data;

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

  // PARTICLES OF THE ENTERING BEAT
  // The allocation runs on a beat that has only just arrived, so its count is kept as at-least
  // and exactly flags that select among sums formed from registers.
  logic [4:0] at_least;        // entry 0 always set
  logic [4:0] exactly;

  assign at_least[0] = 1'b1;
  assign at_least[1] = enter_match != 4'b0000;
  assign at_least[2] = (enter_match[0] && enter_match[1]) || (enter_match[0] && enter_match[2])
                    || (enter_match[0] && enter_match[3]) || (enter_match[1] && enter_match[2])
                    || (enter_match[1] && enter_match[3]) || (enter_match[2] && enter_match[3]);
  assign at_least[3] = (enter_match[0] && enter_match[1] && enter_match[2])
                    || (enter_match[0] && enter_match[1] && enter_match[3])
                    || (enter_match[0] && enter_match[2] && enter_match[3])
                    || (enter_match[1] && enter_match[2] && enter_match[3]);
  assign at_least[4] = enter_match == 4'b1111;
  assign exactly = at_least & ~{1'b0, at_least[4:1]};

  // QUEUES OF BOTH SETS
  for (genvar s = 0; s < 2; s++) begin : g_set
    logic                   push_here;
    logic [4:0]             allocated_base;
    logic [4:0][4:0]        allocated_plus;   // [count]
    logic [4:0]             over;
    logic [DEPTH-1:0]       head_entry;
    logic [4:0]             occupancy;
    logic [4:0]             allocated;
    logic [4:0]             occupancy_next;
    logic [4:0]             allocated_with;
    logic [4:0]             allocated_next;
    logic [DEPTH-1:0][57:0] store;          // entry 4 * row + column

    assign push_here = push_valid && (push_set == 1'(s));
    assign pop[s] = (occupancy != 5'd0);

    assign occupancy_next = occupancy + (push_here ? {2'b00, push_count} : 5'd0) - {4'd0, pop[s]};
    assign allocated_base = allocated - {4'd0, pop[s]};

    for (genvar c = 0; c < 5; c++) begin : g_count
      assign allocated_plus[c] = allocated_base + 5'(c);
      assign over[c] = (allocated_plus[c] > LIMIT);
    end

    always_comb begin
      allocated_with = '0;
      for (int c = 0; c < 5; c++) begin
        if (exactly[c]) begin
          allocated_with = allocated_with | allocated_plus[c];
        end
      end
    end

    assign allocated_next = (enter_set == 1'(s)) ? allocated_with : allocated_base;
    assign nearly_full[s] = (at_least & over) != 5'b00000;

    always_ff @(posedge clk) begin
      if (rst) begin
        column_next[s] <= 2'd0;
        occupancy <= 5'd0;
        allocated <= 5'd0;
        head_entry <= DEPTH'(1);
      end else begin
        if (push_here) begin
          column_next[s] <= column_next[s] + push_count[1:0];
        end
        occupancy <= occupancy_next;
        allocated <= allocated_next;
        if (pop[s]) begin
          head_entry <= {head_entry[DEPTH-2:0], head_entry[DEPTH-1]};
        end
      end
    end

    assert property (@(posedge clk) disable iff (rst) allocated <= 5'(DEPTH));

    // COLUMNS
    // The entry to load is decoded a cycle early, so each store enable comes from a register.
    for (genvar q = 0; q < 4; q++) begin : g_column
      logic [ROWS-1:0] write_row;
      logic [ROWS-1:0] write_row_after;
      logic [ROWS-1:0] load;

      assign write_row_after = column_write[s][q] ? {write_row[ROWS-2:0], write_row[ROWS-1]} : write_row;

      always_ff @(posedge clk) begin
        if (rst) begin
          write_row <= ROWS'(1);
          load <= '0;
        end else begin
          write_row <= write_row_after;
          load <= write_next[s][q] ? write_row_after : '0;
        end
      end

      for (genvar r = 0; r < ROWS; r++) begin : g_row
        always_ff @(posedge data_clk) begin
          if (load[r]) begin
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

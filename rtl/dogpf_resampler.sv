// Row reader of the resampler, giving every slot the particle whose first tooth is the nearest at or below it.
module dogpf_resampler (
  input  logic                   clk,
  input  logic                   core_clk,
  input  logic                   rst,

  // BANK SETS
  input  logic [1:0]             set_full,
  input  logic [1:0][15:0]       mean_weight,
  output logic [1:0]             read_start,
  output logic [1:0]             read_end,
  output logic                   rows_pending,

  // ROW READ
  output logic                   read_issue,
  output logic                   read_set,
  output logic [7:0]             read_row,
  input  logic [3:0]             written,
  input  logic [3:0][1:0][49:0]  read_data,     // t and particle

  // FILLED ROW
  input  logic                   take,
  output logic                   fill_valid,
  output logic                   fill_last,
  output logic [15:0]            fill_weight,
  output logic [3:0][47:0]       fill_row
);

  // A row holds a credit from its read until the cycle after its beat leaves. Six credits
  // cover that loop at one row a cycle, and the packer holds five beats. A held row goes on
  // only with the row after it, which holds a credit of its own, so the packer can be full only
  // when the last row of a tile would go on alone. That row then waits for a credit to come
  // back. The credit comes back from a register to keep rs_ready out of the read decision.
  localparam logic [2:0] CREDITS = 3'd6;

  // ROW ISSUE
  // The next set may start in the cycle of the last row of the set before, so back-to-back
  // tiles leave no gap on the port.
  logic       reading;
  logic       next_set;
  logic       last_row;
  logic       finishing;
  logic       start;
  logic       returned;
  logic [2:0] credit;

  assign last_row = (read_row == 8'd255);
  assign read_issue = reading && ((credit < CREDITS) || returned);
  assign finishing = read_issue && last_row;
  assign start = (!reading || finishing) && (next_set ? set_full[1] : set_full[0]);
  assign read_start[0] = start && !next_set;
  assign read_start[1] = start && next_set;
  assign read_end[0] = finishing && !read_set;
  assign read_end[1] = finishing && read_set;

  always_ff @(posedge clk) begin
    if (rst) begin
      reading <= 1'b0;
      next_set <= 1'b0;
      read_set <= 1'b0;
      read_row <= 8'd0;
      returned <= 1'b0;
      credit <= 3'd0;
    end else begin
      if (read_issue) begin
        read_row <= read_row + 8'd1;
      end
      if (start) begin
        reading <= 1'b1;
        read_set <= next_set;
        next_set <= !next_set;
      end else if (finishing) begin
        reading <= 1'b0;
      end
      returned <= take;
      credit <= credit + {2'b00, read_issue} - {2'b00, returned};
    end
  end

  // READ PIPELINE
  // Stage 3 lines up with the read data, two cycles after the macro sees the read.
  logic [3:1]      row_valid;
  logic [3:1]      row_set;
  logic [3:1]      row_last;
  logic [3:1]      row_first;
  logic [3:1][3:0] row_written;

  always_ff @(posedge clk) begin
    if (rst) begin
      row_valid <= '0;
    end else begin
      row_valid <= {row_valid[2:1], read_issue};
    end
  end

  always_ff @(posedge clk) begin
    row_set <= {row_set[2:1], read_set};
    row_last <= {row_last[2:1], last_row};
    row_first <= {row_first[2:1], (read_row == 8'd0)};
    row_written <= {row_written[2:1], written};
  end

  // ROW WORDS
  logic [3:0][49:0] row_word;
  logic [3:0][1:0]  row_step;

  for (genvar j = 0; j < 4; j++) begin : g_row
    assign row_word[j] = row_set[3] ? read_data[j][1] : read_data[j][0];
    assign row_step[j] = row_word[j][49:48];
  end

  // HOLD STAGE
  // A particle written at slot p starts at slot p - t, up to three slots before it, so a row is
  // filled only once the row after it has arrived. The last row of a tile goes on alone once
  // the packer has room for it.
  logic             hold_valid;
  logic             hold_set;
  logic             hold_last;
  logic             hold_first;
  logic [3:0]       hold_written;
  logic [3:1][1:0]  hold_step;     // slot 0 of a row always starts at or below itself
  logic [3:0][47:0] hold_data;
  logic             fire;
  logic             alone;         // the packer has room for a row with no row behind it
  logic             ahead;         // the next row of the same tile is in stage 3

  assign alone = (credit < CREDITS) || returned || (row_valid[2:1] != 2'b00);
  assign fire = hold_valid && (row_valid[3] || (hold_last && alone));

  // ahead selects the next row's words for every slot, so it is registered
  // from the next values of row_valid[3] and hold_last.
  always_ff @(posedge clk) begin
    if (rst) begin
      ahead <= 1'b0;
    end else begin
      ahead <= row_valid[2] && !(row_valid[3] ? row_last[3] : hold_last);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      hold_valid <= 1'b0;
    end else if (row_valid[3]) begin
      hold_valid <= 1'b1;
    end else if (fire) begin
      hold_valid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (row_valid[3]) begin
      hold_set <= row_set[3];
      hold_last <= row_last[3];
      hold_first <= row_first[3];
      hold_written <= row_written[3];
    end
  end

  always_ff @(posedge core_clk) begin
    if (row_valid[3]) begin
      hold_step <= {row_step[3], row_step[2], row_step[1]};
      hold_data <= {row_word[3][47:0], row_word[2][47:0], row_word[1][47:0], row_word[0][47:0]};
    end
  end

  // FILL SELECT
  // Slot m of the held row takes the highest written slot, up to three ahead of it, whose first
  // tooth is at or below m, else the carry, which is zero on the first row. Slots of the held
  // row come from registers, so only the three slots of the next row wait for its read data.
  logic [3:0][3:0] from_hold;      // [slot][held slot]
  logic [3:0]      hold_found;
  logic [3:0][7:0] from_next;      // [slot][2 * next slot + set]
  logic [3:0]      next_found;
  logic [3:0]      from_carry;

  for (genvar m = 0; m < 4; m++) begin : g_select
    logic [3:0] hold_start;       // held slot i starts at or below m
    logic [3:0] next_start;       // next slot i starts at or below m

    for (genvar i = 0; i < 4; i++) begin : g_start
      if (i <= m) begin : g_below
        assign hold_start[i] = hold_written[i];
      end else begin : g_above
        assign hold_start[i] = hold_written[i] && (hold_step[i] >= 2'(i - m));
      end

      if (i < m) begin : g_reach
        assign next_start[i] = ahead && row_written[3][i] && (row_step[i] >= 2'(4 + i - m));
      end else begin : g_none
        assign next_start[i] = 1'b0;
      end
    end

    for (genvar i = 0; i < 4; i++) begin : g_highest
      assign from_hold[m][i] = hold_start[i] && ((hold_start >> (i + 1)) == 4'b0000);
      assign from_next[m][2*i] = next_start[i] && ((next_start >> (i + 1)) == 4'b0000) && !row_set[3];
      assign from_next[m][2*i+1] = next_start[i] && ((next_start >> (i + 1)) == 4'b0000) && row_set[3];
    end

    assign hold_found[m] = hold_start != 4'b0000;
    assign next_found[m] = next_start != 4'b0000;
    assign from_carry[m] = !hold_found[m] && !hold_first;
  end

  // SLOT FILL
  logic [7:0][47:0] bank_word;      // [2 * slot + set]
  logic [47:0]      carry;

  for (genvar j = 0; j < 4; j++) begin : g_word
    assign bank_word[2*j] = read_data[j][0][47:0];
    assign bank_word[2*j+1] = read_data[j][1][47:0];
  end

  for (genvar m = 0; m < 4; m++) begin : g_slot
    logic [47:0] held;
    logic [47:0] next;

    always_comb begin
      held = from_carry[m] ? carry : 48'd0;
      for (int i = 0; i < 4; i++) begin
        if (from_hold[m][i]) begin
          held = held | hold_data[i];
        end
      end
    end

    always_comb begin
      next = 48'd0;
      for (int i = 0; i < 8; i++) begin
        if (from_next[m][i]) begin
          next = next | bank_word[i];
        end
      end
    end

    assign fill_row[m] = next_found[m] ? next : held;
  end

  always_ff @(posedge core_clk) begin
    if (fire) begin
      carry <= fill_row[3];
    end
  end

  // WEIGHT
  // A set is released at its last read, and a new scatter may then replace its W while the last
  // rows are still in the pipeline, so each set's weight is copied when its reading starts.
  logic [1:0][15:0] read_weight;

  always_ff @(posedge clk) begin
    if (read_start[0]) begin
      read_weight[0] <= mean_weight[0];
    end
    if (read_start[1]) begin
      read_weight[1] <= mean_weight[1];
    end
  end

  assign fill_valid = fire;
  assign fill_last = hold_last;
  assign fill_weight = hold_set ? read_weight[1] : read_weight[0];
  assign rows_pending = (row_valid != 3'b000) || hold_valid;

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) ahead == (row_valid[3] && !hold_last));

endmodule

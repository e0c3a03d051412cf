// Cell table: counts and masses, snapshot, prefix scan and running weights.
module dogpf_cell_table #(
  parameter int CELLS = 64
) (
  input  logic                          clk,
  input  logic                          rst,

  // ARRIVAL
  input  logic [3:0][$clog2(CELLS)-1:0] arrival_cell,
  input  logic [3:0][15:0]              arrival_weight,
  input  logic [3:0]                    arrival_inside,
  input  logic                          merge_valid,
  input  logic [5:0]                    merge_same,

  // SNAPSHOT AND PREFIX
  input  logic                          snapshot,
  input  logic [$clog2(CELLS)-1:1]      scan_select,
  input  logic                          scan_add,
  output logic [25:0]                   total_weight,
  output logic [CELLS-1:0][25:0]        prefix_mass,
  output logic [CELLS-1:0][10:0]        snap_count,

  // SCATTER
  input  logic                          advance,
  input  logic                          take,
  input  logic                          weight_load,
  input  logic [3:0][$clog2(CELLS)-1:0] head_cell,
  input  logic [5:0]                    head_same,
  input  logic [3:0][15:0]              head_weight,
  input  logic [3:0][$clog2(CELLS)-1:0] staged_cell,
  output logic [3:0][25:0]              base_weight,
  output logic [3:0][17:0]              below_weight,
  output logic [3:0][17:0]              through_weight
);

  localparam int LEVELS = $clog2(CELLS);

  // Every sum below sits in a one-cycle loop, so it is written as carry
  // selects of at most seven bits. add13 returns the carry above the sum.
  function automatic logic [13:0] add13(input logic [12:0] a, input logic [12:0] b, input logic carry);
    logic [7:0] low;
    logic [6:0] high;
    logic [6:0] high_carry;
    low = {1'b0, a[6:0]} + {1'b0, b[6:0]} + 8'(carry);
    high = {1'b0, a[12:7]} + {1'b0, b[12:7]};
    high_carry = {1'b0, a[12:7]} + {1'b0, b[12:7]} + 7'd1;
    add13 = {low[7] ? high_carry : high, low[6:0]};
  endfunction

  function automatic logic [25:0] add26(input logic [25:0] a, input logic [25:0] b);
    logic [13:0] low;
    logic [12:0] high;
    logic [12:0] high_carry;
    low = add13(a[12:0], b[12:0], 1'b0);
    high = 13'(add13(a[25:13], b[25:13], 1'b0));
    high_carry = 13'(add13(a[25:13], b[25:13], 1'b1));
    add26 = {low[13] ? high_carry : high, low[12:0]};
  endfunction

  // ARRIVAL MERGE
  // Particles of one beat in the same cell are summed first, so each cell
  // selects one lane's sum instead of adding four weights.
  logic [3:0]         merge_lead;
  logic [3:0][17:0]   merge_mass;
  logic [3:0][2:0]    merge_count;
  logic [17:0]        merge_total;
  logic [3:0][CELLS-1:0] hit6;
  logic [3:0][17:0]   mass6;
  logic [3:0][2:0]    count6;
  logic [17:0]        total6;

  // The same-cell flags of the beat, inside the tile, were formed after
  // predict.
  logic [3:0][3:0] arrival_same;

  always_comb begin
    arrival_same = '0;
    for (int lane = 0; lane < 4; lane++)
      arrival_same[lane][lane] = arrival_inside[lane];
    {arrival_same[2][3], arrival_same[1][3], arrival_same[1][2],
     arrival_same[0][3], arrival_same[0][2], arrival_same[0][1]} = merge_same;
    for (int lane = 0; lane < 4; lane++)
      for (int other = 0; other < lane; other++)
        arrival_same[lane][other] = arrival_same[other][lane];
  end

  logic [3:0][3:0][17:0] arrival_masked;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      merge_lead[lane] = merge_valid & arrival_inside[lane];
      merge_count[lane] = '0;
      for (int other = 0; other < 4; other++) begin
        arrival_masked[lane][other] = '0;
        if (arrival_same[lane][other]) begin
          if (other < lane) begin
            merge_lead[lane] = 1'b0;
          end else begin
            arrival_masked[lane][other] = 18'(arrival_weight[other]);
            merge_count[lane] = merge_count[lane] + 3'd1;
          end
        end
      end
    end
  end

  assign merge_mass[0] = arrival_masked[0][0] + arrival_masked[0][1] + arrival_masked[0][2] + arrival_masked[0][3];
  assign merge_mass[1] = arrival_masked[1][1] + arrival_masked[1][2] + arrival_masked[1][3];
  assign merge_mass[2] = arrival_masked[2][2] + arrival_masked[2][3];
  assign merge_mass[3] = arrival_masked[3][3];
  assign merge_total = 18'(arrival_weight[0]) + 18'(arrival_weight[1]) + 18'(arrival_weight[2]) + 18'(arrival_weight[3]);

  // The cell of each leading lane is decoded here, so the accumulate stage
  // starts from one-hot hits.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit6 <= '0;
      total6 <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        hit6[lane] <= merge_lead[lane] ? CELLS'(1) << arrival_cell[lane] : '0;
      total6 <= merge_valid ? merge_total : 18'd0;
    end
    mass6 <= merge_mass;
    count6 <= merge_count;
  end

  // ACCUMULATE
  // Masses are kept as two 13-bit halves with the carry between them
  // registered, so the loop holds only a 13-bit adder. The carry of the last
  // beat reaches the upper half in the cycle after it, and the snapshot comes
  // one cycle later (see the tile control).
  logic [CELLS-1:0][12:0] acc_low;
  logic [CELLS-1:0][12:0] acc_high;
  logic [CELLS-1:0]       acc_carry;
  logic [CELLS-1:0][10:0] acc_count;
  logic [12:0]            total_low;
  logic [12:0]            total_high;
  logic                   total_carry;

  for (genvar c = 0; c < CELLS; c++) begin : g_acc
    logic [17:0] add_mass;
    logic [2:0]  add_count;

    always_comb begin
      add_mass = '0;
      add_count = '0;
      for (int lane = 0; lane < 4; lane++)
        if (hit6[lane][c]) begin
          add_mass = add_mass | mass6[lane];
          add_count = add_count | count6[lane];
        end
    end

    // No particle accumulates in the cycle of a snapshot, so the clear can
    // follow the adder.
    always_ff @(posedge clk) begin
      if (rst || snapshot) begin
        acc_low[c] <= '0;
        acc_high[c] <= '0;
        acc_carry[c] <= 1'b0;
        acc_count[c] <= '0;
      end else begin
        {acc_carry[c], acc_low[c]} <= add13(acc_low[c], add_mass[12:0], 1'b0);
        acc_high[c] <= 13'(add13(acc_high[c], 13'(add_mass[17:13]), acc_carry[c]));
        acc_count[c] <= acc_count[c] + 11'(add_count);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst || snapshot) begin
      total_low <= '0;
      total_high <= '0;
      total_carry <= 1'b0;
    end else begin
      {total_carry, total_low} <= add13(total_low, total6[12:0], 1'b0);
      total_high <= 13'(add13(total_high, 13'(total6[17:13]), total_carry));
    end
  end

  // SNAPSHOT AND SCAN
  // Each scan level takes two cycles: the partner of every cell is selected
  // and registered, then added. The snapshot itself selects the first level.
  always_ff @(posedge clk) begin
    if (snapshot)
      total_weight <= {total_high, total_low};
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_snap
    logic [25:0] partner;

    if (c == 0) begin : g_first
      assign partner = '0;
    end else begin : g_rest
      logic [25:0] selected;

      always_comb begin
        selected = '0;
        for (int level = 1; level < LEVELS; level++)
          if (c >= (1 << level) && scan_select[level])
            selected = selected | prefix_mass[(c - (1 << level)) % CELLS];
      end

      always_ff @(posedge clk) begin
        partner <= snapshot ? {acc_high[c - 1], acc_low[c - 1]} : selected;
      end
    end

    always_ff @(posedge clk) begin
      if (snapshot) begin
        prefix_mass[c] <= {acc_high[c], acc_low[c]};
        snap_count[c] <= acc_count[c];
      end else if (scan_add) begin
        prefix_mass[c] <= add26(prefix_mass[c], partner);
      end
    end
  end

  // SCATTER HEAD
  // The head of the prefetch queue is registered first, so the merge below
  // starts next to the cell table.
  logic                          taken;
  logic [3:0][$clog2(CELLS)-1:0] taken_cell;
  logic [5:0]                    taken_same;
  logic [3:0][15:0]              taken_weight;

  always_ff @(posedge clk) begin
    if (rst)
      taken <= 1'b0;
    else if (advance)
      taken <= take;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      taken_cell <= head_cell;
      taken_same <= head_same;
      taken_weight <= head_weight;
    end
  end

  // SCATTER MERGE
  // The same-cell flags of a beat were formed when its word entered the
  // prefetch queue, so this stage only adds. The sums below and through a
  // lane are formed side by side to keep them one adder deep.
  logic [3:0][3:0]       same;
  logic [3:0]            head_lead;
  logic [3:0][17:0]      head_total;
  logic [3:0][17:0]      head_below;
  logic [3:0][17:0]      head_through;
  logic [3:0][CELLS-1:0] hit0;
  logic [3:0][17:0]      total0;
  logic [3:0][17:0]      below0;
  logic [3:0][17:0]      through0;

  // Each sum is one expression of masked weights, so it maps to a
  // carry-save tree with a single adder.
  logic [3:0][3:0][17:0] masked;

  always_comb begin
    same = '0;
    for (int lane = 0; lane < 4; lane++)
      same[lane][lane] = 1'b1;
    {same[2][3], same[1][3], same[1][2], same[0][3], same[0][2], same[0][1]} = taken_same;
    for (int lane = 0; lane < 4; lane++)
      for (int other = 0; other < lane; other++)
        same[lane][other] = same[other][lane];
    for (int lane = 0; lane < 4; lane++) begin
      head_lead[lane] = taken;
      for (int other = 0; other < lane; other++)
        if (same[lane][other])
          head_lead[lane] = 1'b0;
      for (int other = 0; other < 4; other++)
        masked[lane][other] = same[lane][other] ? 18'(taken_weight[other]) : 18'd0;
    end
  end

  assign head_below[0] = '0;
  assign head_below[1] = masked[1][0];
  assign head_below[2] = masked[2][0] + masked[2][1];
  assign head_below[3] = masked[3][0] + masked[3][1] + masked[3][2];
  assign head_through[0] = masked[0][0];
  assign head_through[1] = masked[1][0] + masked[1][1];
  assign head_through[2] = masked[2][0] + masked[2][1] + masked[2][2];
  assign head_through[3] = masked[3][0] + masked[3][1] + masked[3][2] + masked[3][3];
  assign head_total[0] = masked[0][0] + masked[0][1] + masked[0][2] + masked[0][3];
  assign head_total[1] = masked[1][1] + masked[1][2] + masked[1][3];
  assign head_total[2] = masked[2][2] + masked[2][3];
  assign head_total[3] = masked[3][3];

  always_ff @(posedge clk) begin
    if (rst) begin
      hit0 <= '0;
    end else if (advance) begin
      for (int lane = 0; lane < 4; lane++)
        hit0[lane] <= head_lead[lane] ? CELLS'(1) << taken_cell[lane] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      total0 <= head_total;
      below0 <= head_below;
      through0 <= head_through;
    end
  end

  // RUNNING WEIGHTS
  // The running weight of a cell is read for the beat and advanced by that
  // beat's weights in the same cycle. This loop cannot be pipelined, so it is
  // split like the masses, and the read adds the pending carry.
  logic [CELLS-1:0][12:0] running_low;
  logic [CELLS-1:0][12:0] running_high;
  logic [CELLS-1:0]       running_carry;

  for (genvar c = 0; c < CELLS; c++) begin : g_running
    logic [17:0] add_weight;
    logic [25:0] start_weight;

    always_comb begin
      add_weight = '0;
      for (int lane = 0; lane < 4; lane++)
        if (hit0[lane][c])
          add_weight = add_weight | total0[lane];
    end

    assign start_weight = (c == 0) ? 26'd0 : prefix_mass[(c + CELLS - 1) % CELLS];

    always_ff @(posedge clk) begin
      if (weight_load) begin
        running_low[c] <= start_weight[12:0];
        running_high[c] <= start_weight[25:13];
        running_carry[c] <= 1'b0;
      end else if (advance) begin
        {running_carry[c], running_low[c]} <= add13(running_low[c], add_weight[12:0], 1'b0);
        running_high[c] <= 13'(add13(running_high[c], 13'(add_weight[17:13]), running_carry[c]));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 4; lane++)
        base_weight[lane] <= {running_high[staged_cell[lane]] + 13'(running_carry[staged_cell[lane]]),
                              running_low[staged_cell[lane]]};
      below_weight <= below0;
      through_weight <= through0;
    end
  end

  // CHECKS
  // The snapshot is taken a cycle after the last accumulate, when no carry is
  // pending.
  assert property (@(posedge clk) disable iff (rst) !(snapshot && (acc_carry != '0 || total_carry)));

endmodule

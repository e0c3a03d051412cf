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
  input  logic [3:0][2:0]               merge_same,        // per-lane copies, other lanes in ascending order

  // SNAPSHOT AND PREFIX
  input  logic                          snapshot,
  input  logic [$clog2(CELLS)-1:1]      select_low,
  input  logic [$clog2(CELLS)-1:1]      select_high,
  input  logic                          add_low,
  input  logic                          add_high,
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

  // An upper half gets at most five bits and the carry, so only those bits
  // are added and the rest is an increment of the register alone.
  function automatic logic [12:0] add_upper(input logic [12:0] a, input logic [4:0] b, input logic carry);
    logic [5:0] low;
    low = {1'b0, a[4:0]} + {1'b0, b} + 6'(carry);
    add_upper = {low[5] ? a[12:5] + 8'd1 : a[12:5], low[4:0]};
  endfunction

  // ARRIVAL MERGE
  // Particles of one beat in the same cell are summed first, so each cell
  // selects one lane's sum instead of adding four weights.
  logic [3:0]         merge_lead;
  logic [3:0][17:0]   merge_mass;
  logic [3:0][2:0]    merge_count;
  logic [1:0][16:0]   merge_total;
  logic [3:0][CELLS-1:0] hit6;
  logic [3:0][17:0]   mass6;
  logic [3:0][2:0]    count6;
  logic [1:0][16:0]   total6;       // lanes 0 and 1, lanes 2 and 3

  // The same-cell flags of the beat, inside the tile, were formed after
  // predict. Each lane's row reads only that lane's copy.
  logic [3:0][3:0] arrival_same;

  always_comb begin
    for (int lane = 0; lane < 4; lane++)
      for (int other = 0; other < 4; other++)
        if (other == lane)
          arrival_same[lane][other] = arrival_inside[lane];
        else if (other < lane)
          arrival_same[lane][other] = merge_same[lane][other];
        else
          arrival_same[lane][other] = merge_same[lane][other - 1];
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
  assign merge_total[0] = 17'(arrival_weight[0]) + 17'(arrival_weight[1]);
  assign merge_total[1] = 17'(arrival_weight[2]) + 17'(arrival_weight[3]);

  // The cell of each leading lane is decoded here, so the accumulate stage
  // starts from one-hot hits.
  always_ff @(posedge clk) begin
    if (rst) begin
      hit6 <= '0;
      total6 <= '0;
    end else begin
      for (int lane = 0; lane < 4; lane++)
        hit6[lane] <= merge_lead[lane] ? CELLS'(1) << arrival_cell[lane] : '0;
      total6 <= merge_valid ? merge_total : '0;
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
  logic [1:0][12:0]       total_low;
  logic [1:0][12:0]       total_high;
  logic [1:0]             total_carry;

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
        acc_high[c] <= add_upper(acc_high[c], add_mass[17:13], acc_carry[c]);
        acc_count[c] <= acc_count[c] + 11'(add_count);
      end
    end
  end

  // The total is kept as two sums of two lanes each, so the merge adds only
  // two weights, and the snapshot adds the two sums.
  for (genvar half = 0; half < 2; half++) begin : g_total
    always_ff @(posedge clk) begin
      if (rst || snapshot) begin
        total_low[half] <= '0;
        total_high[half] <= '0;
        total_carry[half] <= 1'b0;
      end else begin
        {total_carry[half], total_low[half]} <= add13(total_low[half], total6[half][12:0], 1'b0);
        total_high[half] <= add_upper(total_high[half], 5'(total6[half][16:13]), total_carry[half]);
      end
    end
  end

  // SNAPSHOT AND SCAN
  // The prefix is held in halves like the masses. A level adds its lower
  // halves in one cycle and its upper halves with their carry in the next,
  // and the partners of every half are selected and registered the cycle
  // before their add. The snapshot selects the first level.
  logic [CELLS-1:0][12:0] prefix_low;
  logic [CELLS-1:0][12:0] prefix_high;
  logic [CELLS-1:0]       prefix_carry;

  always_ff @(posedge clk) begin
    if (snapshot)
      total_weight <= {total_high[0], total_low[0]} + {total_high[1], total_low[1]};
  end

  for (genvar c = 0; c < CELLS; c++) begin : g_snap
    logic [12:0] partner_low;
    logic [12:0] partner_high;

    if (c == 0) begin : g_first
      assign partner_low = '0;
      assign partner_high = '0;
    end else begin : g_rest
      logic [12:0] selected_low;
      logic [12:0] selected_high;

      always_comb begin
        selected_low = '0;
        selected_high = '0;
        for (int level = 1; level < LEVELS; level++)
          if (c >= (1 << level)) begin
            if (select_low[level])
              selected_low = selected_low | prefix_low[(c - (1 << level)) % CELLS];
            if (select_high[level])
              selected_high = selected_high | prefix_high[(c - (1 << level)) % CELLS];
          end
      end

      always_ff @(posedge clk) begin
        if (snapshot) begin
          partner_low <= acc_low[c - 1];
          partner_high <= acc_high[c - 1];
        end else begin
          if (select_low != '0)
            partner_low <= selected_low;
          if (select_high != '0)
            partner_high <= selected_high;
        end
      end
    end

    always_ff @(posedge clk) begin
      if (snapshot) begin
        prefix_low[c] <= acc_low[c];
        prefix_high[c] <= acc_high[c];
        prefix_carry[c] <= 1'b0;
        snap_count[c] <= acc_count[c];
      end else begin
        if (add_low)
          {prefix_carry[c], prefix_low[c]} <= add13(prefix_low[c], partner_low, 1'b0);
        if (add_high)
          prefix_high[c] <= 13'(add13(prefix_high[c], partner_high, prefix_carry[c]));
      end
    end

    assign prefix_mass[c] = {prefix_high[c], prefix_low[c]};
  end

  // SCATTER HEAD
  // The head of the prefetch queue is registered first, so the merge below
  // starts next to the cell table.
  logic                          taken;
  logic [3:0][$clog2(CELLS)-1:0] taken_cell;
  logic [3:0][3:0]               taken_lower;    // a lower lane in the same cell
  logic [3:0][3:0][15:0]         masked;
  logic [3:0][3:0]               same;
  logic [3:0][3:0][15:0]         head_masked;

  always_comb begin
    same = '0;
    for (int lane = 0; lane < 4; lane++)
      same[lane][lane] = 1'b1;
    {same[2][3], same[1][3], same[1][2], same[0][3], same[0][2], same[0][1]} = head_same;
    for (int lane = 0; lane < 4; lane++)
      for (int other = 0; other < lane; other++)
        same[lane][other] = same[other][lane];
    for (int lane = 0; lane < 4; lane++)
      for (int other = 0; other < 4; other++)
        head_masked[lane][other] = same[lane][other] ? head_weight[other] : 16'd0;
  end

  always_ff @(posedge clk) begin
    if (rst)
      taken <= 1'b0;
    else if (advance)
      taken <= take;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      taken_cell <= head_cell;
      taken_lower <= same;
      masked <= head_masked;
    end
  end

  // SCATTER PAIRS
  // Lanes 0 and 1 and lanes 2 and 3 are summed first, for every lane's view
  // of which lanes share its cell.
  logic                          paired;
  logic [3:0][$clog2(CELLS)-1:0] paired_cell;
  logic [3:0]                    paired_lead;
  logic [3:0][16:0]              pair_low;     // lanes 0 and 1
  logic [3:0][16:0]              pair_high;    // lanes 2 and 3
  logic [3:0][15:0]              own;
  logic [15:0]                   low_1;
  logic [15:0]                   low_3;
  logic [3:0]                    lead;

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lead[lane] = taken;
      for (int other = 0; other < lane; other++)
        if (taken_lower[lane][other])
          lead[lane] = 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (rst)
      paired <= 1'b0;
    else if (advance)
      paired <= taken;
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      paired_cell <= taken_cell;
      paired_lead <= lead;
      for (int lane = 0; lane < 4; lane++) begin
        pair_low[lane] <= 17'(masked[lane][0]) + 17'(masked[lane][1]);
        pair_high[lane] <= 17'(masked[lane][2]) + 17'(masked[lane][3]);
      end
      for (int lane = 0; lane < 4; lane++)
        own[lane] <= masked[lane][lane];
      low_1 <= masked[1][0];
      low_3 <= masked[3][2];
    end
  end

  // SCATTER MERGE
  // Every lane's sums below it, through it and from it upwards are now at
  // most two terms each.
  logic [3:0][CELLS-1:0] hit0;
  logic [3:0][17:0]      total0;
  logic [3:0][17:0]      below0;
  logic [3:0][17:0]      through0;

  always_ff @(posedge clk) begin
    if (rst) begin
      hit0 <= '0;
    end else if (advance) begin
      for (int lane = 0; lane < 4; lane++)
        hit0[lane] <= (paired & paired_lead[lane]) ? CELLS'(1) << paired_cell[lane] : '0;
    end
  end

  always_ff @(posedge clk) begin
    if (advance) begin
      below0[0] <= '0;
      below0[1] <= 18'(low_1);
      below0[2] <= 18'(pair_low[2]);
      below0[3] <= 18'(pair_low[3]) + 18'(low_3);
      through0[0] <= 18'(own[0]);
      through0[1] <= 18'(pair_low[1]);
      through0[2] <= 18'(pair_low[2]) + 18'(own[2]);
      through0[3] <= 18'(pair_low[3]) + 18'(pair_high[3]);
      total0[0] <= 18'(pair_low[0]) + 18'(pair_high[0]);
      total0[1] <= 18'(own[1]) + 18'(pair_high[1]);
      total0[2] <= 18'(pair_high[2]);
      total0[3] <= 18'(own[3]);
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
        running_high[c] <= add_upper(running_high[c], add_weight[17:13], running_carry[c]);
      end
    end
  end

  // BASE WEIGHT
  // Each lane reads the running weight of its cell through a one-hot select
  // registered beside the merge, so the read needs no cell decode.
  logic [3:0][CELLS-1:0] staged_hit;

  always_ff @(posedge clk) begin
    if (advance) begin
      for (int lane = 0; lane < 4; lane++)
        staged_hit[lane] <= CELLS'(1) << paired_cell[lane];
    end
  end

  for (genvar lane = 0; lane < 4; lane++) begin : g_base
    logic [12:0] read_low;
    logic [12:0] read_high;
    logic        read_carry;

    always_comb begin
      read_low = '0;
      read_high = '0;
      read_carry = 1'b0;
      for (int c = 0; c < CELLS; c++)
        if (staged_hit[lane][c]) begin
          read_low = read_low | running_low[c];
          read_high = read_high | running_high[c];
          read_carry = read_carry | running_carry[c];
        end
    end

    always_ff @(posedge clk) begin
      if (advance)
        base_weight[lane] <= {read_high + 13'(read_carry), read_low};
    end
  end

  // The sums below and through each lane leave a stage ahead of the base
  // weight, because the scatter adds the comb offset to them first.
  assign below_weight = below0;
  assign through_weight = through0;

  // CHECKS
  // The snapshot is taken a cycle after the last accumulate, when no carry is
  // pending.
  assert property (@(posedge clk) disable iff (rst) !(snapshot && (acc_carry != '0 || total_carry != '0)));

endmodule

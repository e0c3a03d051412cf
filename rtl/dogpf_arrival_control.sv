// Arrival control: beat pipeline, write buffer, read scheduling and prefetch queue.
module dogpf_arrival_control (
  input  logic            clk,
  input  logic            rst,

  // INPUT REGISTER
  input  logic            beat_particle,
  input  logic            beat_last,
  input  logic            beat_parity,
  input  logic [7:0]      beat_index,

  // BEAT PIPELINE
  output logic            lookup_parity,
  output logic            pair_load,
  output logic            buffer_load,
  output logic            merge_valid,
  input  logic [5:0]      predicted_same,
  output logic [3:0][2:0] merge_same,        // each lane's own copy of its three pair flags
  output logic            accumulate,
  output logic            accumulate_last,

  // READ START
  input  logic            go,
  input  logic            go_parity,
  output logic            read_active,
  output logic [1:0]      read_tile,
  output logic [6:0]      read_words,

  // MACRO PORT
  output logic            port_ce_next,
  output logic            port_we_next,
  output logic [7:0]      port_addr_next,

  // PREFETCH QUEUE
  output logic [2:0]      queue_load,
  output logic            queue_shift,
  output logic            head_half,
  output logic            head_valid,
  output logic            head_first,
  output logic            head_last,
  output logic            head_parity,
  input  logic [1:0][5:0] return_same,
  output logic [5:0]      head_same,
  input  logic            take
);

  localparam int DEPTH = 3;

  // BEAT PIPELINE
  // Stage 1 and 2 are predict, 3 to 5 the weight update, 6 the cell-table
  // merge. Stage 5 holds the stored particle.
  logic [6:1]      stage_valid;
  logic [6:1]      stage_last;
  logic [5:1]      stage_parity;
  logic [5:1][7:0] stage_index;
  logic [4:3][5:0] stage_same;

  always_ff @(posedge clk) begin
    if (rst)
      stage_valid <= '0;
    else
      stage_valid <= {stage_valid[5:1], beat_particle};
  end

  always_ff @(posedge clk) begin
    stage_last <= {stage_last[5:1], beat_last};
    stage_parity <= {stage_parity[4:1], beat_parity};
    stage_index <= {stage_index[4:1], beat_index};
    stage_same <= {stage_same[3], predicted_same};
  end

  assign lookup_parity = stage_parity[2];
  assign pair_load = stage_valid[5] & ~stage_index[5][0];
  assign buffer_load = stage_valid[5] & stage_index[5][0];
  assign merge_valid = stage_valid[5];
  assign accumulate = stage_valid[6];
  assign accumulate_last = stage_valid[6] & stage_last[6];

  // MERGE FLAG COPIES
  // The flags feed the merge of all four lanes, which sit apart on the die, so every lane gets its
  // own stage-5 copy of the three flags that pair it with the others. The keep attribute stops
  // synthesis from merging the copies back into one register.
  function automatic int pair_bit(input int lane, input int slot);
    int other;
    int low;
    int high;
    other = slot < lane ? slot : slot + 1;
    low = lane < other ? lane : other;
    high = lane < other ? other : lane;
    return low * (7 - low) / 2 + high - low - 1;
  endfunction

  for (genvar lane = 0; lane < 4; lane++) begin : g_merge_copy
    logic [2:0] lane_same;
    logic [2:0] copy;

    for (genvar slot = 0; slot < 3; slot++) begin : g_slot
      assign lane_same[slot] = stage_same[4][pair_bit(lane, slot)];
    end

    (* keep *)
    always_ff @(posedge clk) begin
      copy <= lane_same;
    end

    assign merge_same[lane] = copy;
  end

  // WRITE BUFFER
  // Reads never go out in two cycles in a row, and a word completes at most
  // every other cycle, so the one-word buffer always drains in time.
  logic       buffer_valid;
  logic [7:0] buffer_addr;
  logic [7:0] load_addr;
  logic       write_pending;
  logic       port_read;
  logic       read_next;
  logic       write_next;
  logic [1:0] credits;
  logic       read_parity;

  assign load_addr = {stage_parity[5], stage_index[5][7:1]};
  assign write_pending = buffer_load | buffer_valid;
  assign read_next = read_active & (credits < 2'(DEPTH)) & ~port_read;
  assign write_next = write_pending & ~read_next;

  assign port_ce_next = read_next | write_next;
  assign port_we_next = write_next;
  assign port_addr_next = read_next ? {read_parity, read_words} : (buffer_load ? load_addr : buffer_addr);

  always_ff @(posedge clk) begin
    if (rst) begin
      buffer_valid <= 1'b0;
      port_read <= 1'b0;
    end else begin
      buffer_valid <= write_pending & ~write_next;
      port_read <= read_next;
    end
    if (buffer_load)
      buffer_addr <= load_addr;
  end

  // READ POINTER
  always_ff @(posedge clk) begin
    if (rst) begin
      read_active <= 1'b0;
      read_tile <= '0;
      read_words <= '0;
      read_parity <= 1'b0;
    end else if (go) begin
      read_active <= 1'b1;
      read_words <= '0;
      read_parity <= go_parity;
    end else if (read_next) begin
      read_words <= read_words + 7'd1;
      if (read_words == 7'd127) begin
        read_active <= 1'b0;
        read_tile <= read_tile + 2'd1;
      end
    end
  end

  // READ RETURN
  // Read data leaves the wrapper two cycles after the port cycle.
  logic       port_first;
  logic       port_last;
  logic       port_parity;
  logic [2:1] return_valid;
  logic [2:1] return_first;
  logic [2:1] return_last;
  logic [2:1] return_parity;

  always_ff @(posedge clk) begin
    if (rst)
      return_valid <= '0;
    else
      return_valid <= {return_valid[1], port_read};
    port_first <= read_words == 7'd0;
    port_last <= read_words == 7'd127;
    port_parity <= read_parity;
    return_first <= {return_first[1], port_first};
    return_last <= {return_last[1], port_last};
    return_parity <= {return_parity[1], port_parity};
  end

  // QUEUE
  logic [1:0]       count;
  logic [1:0]       load_slot;
  logic [DEPTH-1:0] entry_first;
  logic [DEPTH-1:0] entry_last;
  logic [DEPTH-1:0] entry_parity;
  logic [DEPTH-1:0][1:0][5:0] entry_same;
  logic             push;
  logic             pop;

  assign push = return_valid[2];
  assign pop = take & head_half;
  assign load_slot = count - 2'(pop);
  assign queue_load = push ? 3'(1 << load_slot) : 3'd0;
  assign queue_shift = pop;
  assign head_valid = count != 2'd0;
  assign head_first = entry_first[0] & ~head_half;
  assign head_last = entry_last[0] & head_half;
  assign head_parity = entry_parity[0];
  assign head_same = entry_same[0][head_half];

  always_ff @(posedge clk) begin
    if (rst) begin
      count <= '0;
      head_half <= 1'b0;
      credits <= '0;
    end else begin
      count <= count + 2'(push) - 2'(pop);
      credits <= credits + 2'(read_next) - 2'(pop);
      if (take)
        head_half <= ~head_half;
    end
  end

  for (genvar slot = 0; slot < DEPTH; slot++) begin : g_tag
    always_ff @(posedge clk) begin
      if (queue_load[slot]) begin
        entry_first[slot] <= return_first[2];
        entry_last[slot] <= return_last[2];
        entry_parity[slot] <= return_parity[2];
        entry_same[slot] <= return_same;
      end else if (pop) begin
        entry_first[slot] <= entry_first[(slot + 1) % DEPTH];
        entry_last[slot] <= entry_last[(slot + 1) % DEPTH];
        entry_parity[slot] <= entry_parity[(slot + 1) % DEPTH];
        entry_same[slot] <= entry_same[(slot + 1) % DEPTH];
      end
    end
  end

  // CHECKS
  assert property (@(posedge clk) disable iff (rst) !(buffer_load && buffer_valid));

endmodule

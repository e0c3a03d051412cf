// Port control of the two macros of one sorted bank, with their written maps.
module dogpf_bank_write (
  input  logic              clk,
  input  logic              data_clk,
  input  logic              rst,

  // QUEUE HEADS
  input  logic [1:0]        pop,
  input  logic [1:0][57:0]  head,

  // ROW READ
  input  logic              read_issue,
  input  logic              read_set,
  input  logic [7:0]        read_row,
  output logic              written,

  // MACROS
  output logic [1:0]        bank_ce,
  output logic [1:0]        bank_we,
  output logic [1:0][7:0]   bank_addr,
  output logic [1:0][49:0]  bank_wdata
);

  logic [1:0] map_written;

  for (genvar s = 0; s < 2; s++) begin : g_set
    logic read_here;

    assign read_here = read_issue && (read_set == 1'(s));

    assert property (@(posedge clk) disable iff (rst) !(pop[s] && read_here));

    // PORT REGISTERS
    always_ff @(posedge clk) begin
      if (rst) begin
        bank_ce[s] <= 1'b0;
        bank_we[s] <= 1'b0;
      end else begin
        bank_ce[s] <= pop[s] || read_here;
        bank_we[s] <= pop[s];
      end
    end

    always_ff @(posedge data_clk) begin
      bank_addr[s] <= pop[s] ? head[s][57:50] : read_row;
      bank_wdata[s] <= head[s][49:0];
    end

    // WRITTEN MAP
    dogpf_written_map u_map (
      .clk      (data_clk),
      .rst      (rst),
      .mark     (bank_ce[s] && bank_we[s]),
      .mark_row (bank_addr[s]),
      .shift    (read_here),
      .written  (map_written[s])
    );
  end

  assign written = read_set ? map_written[1] : map_written[0];

endmodule

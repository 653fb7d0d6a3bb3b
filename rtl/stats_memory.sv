module stats_memory (
  input  logic         clk,
  input  logic         stats_wr_en,
  input  logic         stats_wr_slot,
  input  logic [7:0]   stats_wr_addr,
  input  logic [127:0] stats_wr_data,
  input  logic         stats_rd_en,
  input  logic         stats_rd_slot,
  input  logic [7:0]   stats_rd_addr,
  output logic [127:0] stats_rd_data
);

  logic [127:0] read_word [2];
  logic         read_slot;

  // the producer and the walker always work on different slots, so each macro sees one port
  for (genvar s = 0; s < 2; s++) begin : slot
    logic write;
    logic read;

    assign write = stats_wr_en && stats_wr_slot == 1'(s);
    assign read  = stats_rd_en && stats_rd_slot == 1'(s);

    fakeram_256x128 u_ram (
      .clk     (clk),
      .ce_in   (write || read),
      .we_in   (write),
      .addr_in (write ? stats_wr_addr : stats_rd_addr),
      .wd_in   (stats_wr_data),
      .rd_out  (read_word[s])
    );

    always_ff @(posedge clk) begin
      assert (!(write && read))
      else $error("stats_memory: slot %0d written and read in one cycle", s);
    end
  end

  always_ff @(posedge clk) begin
    if (stats_rd_en) begin
      read_slot <= stats_rd_slot;
    end
  end

  assign stats_rd_data = read_word[read_slot];

endmodule

module stats_memory (
  input  logic         clk,
  input  logic         rst,
  input  logic         scan_en,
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

  // checks start once a reset has acted
  logic reset_seen = 1'b0;
  logic reset_held;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  // the producer and the walker always work on different slots, so each macro sees one port
  for (genvar s = 0; s < 2; s++) begin : slot
    logic write;
    logic read;
    logic enable;
    logic ram_clk;

    assign write  = stats_wr_en && stats_wr_slot == 1'(s);
    assign read   = stats_rd_en && stats_rd_slot == 1'(s);
    assign enable = write || read;

    // each macro is clocked only in the cycles in which it is written or read
    clock_gate u_gate (.clk(clk), .enable(enable), .scan_en(scan_en), .gated_clk(ram_clk));

    fakeram_256x128 u_ram (
      .clk     (ram_clk),
      .ce_in   (enable),
      .we_in   (write),
      .addr_in (write ? stats_wr_addr : stats_rd_addr),
      .wd_in   (stats_wr_data),
      .rd_out  (read_word[s])
    );

    logic ram_edges  = 1'b0;
    logic gate_opens = 1'b0;

    always_ff @(posedge ram_clk) begin
      ram_edges <= !ram_edges;
    end

    always_ff @(posedge clk) begin
      gate_opens <= gate_opens ^ (enable || scan_en);
      if (reset_seen) begin
        assert (!(write && read))
        else $error("stats_memory: slot %0d written and read in one cycle", s);
        assert (ram_edges == gate_opens)
        else $error("stats_memory: slot %0d macro clock edges differ from its enabled cycles", s);
        assert (!(rst && reset_held && enable))
        else $error("stats_memory: slot %0d enabled in reset", s);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (stats_rd_en) begin
      read_slot <= stats_rd_slot;
    end
  end

  assign stats_rd_data = read_word[read_slot];

endmodule

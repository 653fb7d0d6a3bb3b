module cost_bank (
  input  logic        clk,
  input  logic        rst,
  input  logic        scan_en,
  input  logic        clock_enable,
  input  logic        enable,
  input  logic        write,
  input  logic [7:0]  address,
  input  logic [31:0] write_data,
  output logic [31:0] read_data
);

  logic ram_clk;

  // the macro draws its clock-pin energy at every edge, enabled or not, so it is clocked only when it may be
  clock_gate u_gate (.clk(clk), .enable(clock_enable), .scan_en(scan_en), .gated_clk(ram_clk));

  fakeram7_256x32 u_ram (
    .clk     (ram_clk),
    .ce_in   (enable),
    .we_in   (write),
    .addr_in (address),
    .wd_in   (write_data),
    .rd_out  (read_data)
  );

  // checks
  logic reset_seen = 1'b0;
  logic reset_held;
  logic ram_edges  = 1'b0;
  logic gate_opens = 1'b0;

  always_ff @(posedge clk) begin
    reset_held <= rst;
    if (rst) begin
      reset_seen <= 1'b1;
    end
  end

  always_ff @(posedge ram_clk) begin
    ram_edges <= !ram_edges;
  end

  always_ff @(posedge clk) begin
    gate_opens <= gate_opens ^ (clock_enable || scan_en);
    if (reset_seen) begin
      assert (ram_edges == gate_opens)
      else $error("cost_bank: macro clock edges differ from its clock enable");
      assert (!enable || clock_enable)
      else $error("cost_bank: accessed with its clock gate shut");
      assert (!(rst && reset_held && clock_enable))
      else $error("cost_bank: clock enabled in reset");
    end
  end

endmodule

// bound into the bench by tb/run_activity_probe: counts the clock edges at which each SRAM is enabled and each
// clock gate is open
module sram_activity_probe (
  input logic clk,
  input logic ce_in,
  input logic we_in
);

  longint edges = 0;
  longint enabled = 0;
  longint writes = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (ce_in === 1'b1) enabled <= enabled + 1;
    if (ce_in === 1'b1 && we_in === 1'b1) writes <= writes + 1;
  end

  final $display("ACTIVITY sram %m edges %0d enabled %0d writes %0d", edges, enabled, writes);

endmodule

module gate_activity_probe (
  input logic clk,
  input logic enable,
  input logic scan_en
);

  longint edges = 0;
  longint open = 0;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (enable === 1'b1 || scan_en === 1'b1) open <= open + 1;
  end

  final $display("ACTIVITY gate %m edges %0d open %0d", edges, open);

endmodule

bind fakeram7_256x32 sram_activity_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind fakeram_256x128 sram_activity_probe u_probe (.clk(clk), .ce_in(ce_in), .we_in(we_in));
bind clock_gate gate_activity_probe u_probe (.clk(clk), .enable(enable), .scan_en(scan_en));

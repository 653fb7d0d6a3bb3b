// hand builds only: the sign-off bench reaches nothing inside the design
module slot_timing_probe (
  input logic clk
);

  int   cycle = 0;
  int   words_at [2];
  int   full_at [2];
  int   start_full = 0;
  logic [1:0] words_before = '0;
  logic [1:0] map_before = '0;
  logic [1:0] full_before = '0;
  bit   walk_open = 1'b0;

  always @(posedge clk) begin
    logic rst;
    logic [1:0] words_done, map_done, slot_full;
    rst = arno_sda_tb.dut.rst;
    words_done = arno_sda_tb.dut.u_stats_pack.words_done;
    map_done = arno_sda_tb.dut.u_stats_pack.map_done;
    slot_full = arno_sda_tb.dut.u_stats_pack.slot_full;
    cycle++;
    for (int s = 0; s < 2; s++) begin
      if (!rst && words_done[s] && !words_before[s]) words_at[s] = cycle;
      if (!rst && map_done[s] && !map_before[s]) $display("PROBE map after words %0d", cycle - words_at[s]);
      if (!rst && slot_full[s] && !full_before[s]) full_at[s] = cycle;
    end
    if (!rst && arno_sda_tb.dut.u_tree_walker.walk_start) begin
      walk_open = 1'b1;
      start_full = full_at[arno_sda_tb.dut.u_tree_walker.turn];
    end
    if (!rst && walk_open && arno_sda_tb.dut.u_tree_walker.go) begin
      walk_open = 1'b0;
      $display("PROBE first state after full %0d", cycle - start_full);
    end
    words_before = words_done;
    map_before = map_done;
    full_before = slot_full;
  end

endmodule

bind arno_sda_tb slot_timing_probe u_slot_timing_probe (.clk(clk));

# bad register port: rst_n taken only at the current cfg_clk edge, so a short reset that rises before the synchronizer has caught it lets a stale acknowledge raise cfg_ack
# file: rtl/register_port.sv
# expect: reads
s/assign clk_reset_clear = clk_reset_n \&\& clk_reset_sample;/assign clk_reset_clear = clk_reset_n;/

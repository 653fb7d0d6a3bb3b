# bad register port: a request completed by an acknowledge that the clk reset cut short, so cfg_ack rises late in the reset
# file: rtl/register_port.sv
# expect: reads
/assign complete =/s/ \&\& acknowledge_fresh \&\& !clk_reset//

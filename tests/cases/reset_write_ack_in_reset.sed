# bad register port: cfg_ack raised at cfg_clk edges at which rst_n is already low, so the write it reports is then cleared by the reset
# file: rtl/register_port.sv
# expect: reads
s/else if (complete \&\& clk_reset_clear)/else if (complete)/

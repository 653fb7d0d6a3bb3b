# bad register port: the request is cleared by cfg_rst_n only and raised in the clk reset, so a request left at 1 by power-up outlasts an rst_n pulse that ends before cfg_rst_n falls and is served as a write once the hold-off is over
# file: rtl/register_port.sv
# expect: power_up
s/^  assign start = input_request \&\& !request \&\& !acknowledge_level \&\& !acknowledge_sync \&\& !clk_reset;$/  assign start = input_request \&\& !request \&\& !acknowledge_level \&\& !acknowledge_sync;/
/^    if (cfg_rst || clk_reset)$/{N;s/^    if (cfg_rst || clk_reset)\n      request <= 1'b0;$/    if (cfg_rst)\n      request <= 1'b0;/}

# bad register port: the request is not cleared by cfg_rst_n, so a request left at 1 by power-up is served as a write after both resets
# file: rtl/register_port.sv
# expect: power_up
0,/^      request <= 1'b0;$/s/^      request <= 1'b0;$/      request <= request;/

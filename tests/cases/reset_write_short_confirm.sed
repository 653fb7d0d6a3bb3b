# bad register port: a write's request held one cycle after cfg_ack instead of two, so a clk reset seen a cycle later loses the write
# file: rtl/register_port.sv
# expect: reads
s/confirm <= request_write ? 2'd2 : 2'd0;/confirm <= request_write ? 2'd1 : 2'd0;/

# bad register file: a write still requested is performed in the first cycle after the clk reset, inside the hold-off, where a CTU can take it
# file: rtl/register_file.sv
# expect: trees
s/assign write = access \&\& request_write;/assign write = (access || (request_sync \&\& request_write \&\& holdoff == '1 \&\& !rst)) \&\& request_write;/

# bad register file: the write is not put back as the clk reset ends, so a CTU taken in the hold-off sees the reset value
# file: rtl/register_file.sv
# expect: trees
s/assign restore = .*/assign restore = 1'b0;/

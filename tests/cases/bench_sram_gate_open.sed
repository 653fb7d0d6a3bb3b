# bad cost bank wrapper: the clock gate held open, so the macro is clocked in cycles in which it is idle
# file: rtl/cost_bank.sv
# expect: cost_bank: macro clock edges differ from its clock enable
s/\.enable(clock_enable), \.scan_en(scan_en)/.enable(1'b1), .scan_en(scan_en)/

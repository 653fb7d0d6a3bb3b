# bad statistics memory wrapper: the clock gate opened by writes alone, so reads get no clock edge
# file: rtl/stats_memory.sv
# expect: stats_memory: slot [01] macro clock edges differ from its enabled cycles
s/\.enable(enable), \.scan_en(scan_en)/.enable(write), .scan_en(scan_en)/

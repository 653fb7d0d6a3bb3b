# bad unit registers: the statistics copy's clock gate opened on every unit, so the copy follows every candidate
# file: rtl/sample_input.sv
# expect: sample_input: lane [01] statistics copy changed without a load
s/\.enable(lane_on\[j\] \&\& next_last\[j\])/.enable(lane_on[j])/

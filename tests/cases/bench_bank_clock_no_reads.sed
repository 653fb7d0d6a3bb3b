# bad bank clock enables: the reads left out, so a bank can be read with its clock gate shut
# file: rtl/split_evaluator.sv
# expect: cost_bank: accessed with its clock gate shut
s/bank_clock_on\[b\] = bank_read\[b\] || emit_rd_en\[b\]/bank_clock_on[b] = emit_rd_en[b]/

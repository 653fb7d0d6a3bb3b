# bad input for scripts/check_shift_coverage: constraints/shift.sdc with scan_en held at 1, as shift was once
# constrained. OpenSTA then passes no rising edge through the clock gates. The path is relative to the repository.
source constraints/shift.sdc
set_case_analysis 1 [get_ports scan_en]

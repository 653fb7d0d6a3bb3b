# bad input for scripts/check_clock_tree: constraints/func.sdc without its clock-path slew limit.
# Its set_max_transition is ignored while it is read; the path is relative to the repository, where the check runs.
rename set_max_transition cases_set_max_transition
proc set_max_transition {args} {}
source constraints/func.sdc
rename set_max_transition {}
rename cases_set_max_transition set_max_transition

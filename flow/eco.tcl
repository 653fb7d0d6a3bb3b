# setup repair on the routed database's extracted parasitics by threshold-voltage swaps alone
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/extraction.tcl
source flow/swaps.tcl
# the stage runs twice: after detailed route (ECO_IN 5_2_route, ECO_OUT 5_3_eco) and after the route of the
# repairs that add cells (5_5_eco_route, 5_6_eco)
foreach name {ECO_IN ECO_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_stage $build/$eco_in.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

read_extracted $build/$eco_in.odb $build/$eco_in.spef
report_stage ${eco_out}_extracted.rpt
report_stage_paths ${eco_out}_extracted

setup_swap_rounds 40 0.26

set before [vt_share]
set swapped [cap_slvt_share 0.26]
puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]

save_stage $eco_out
report_stage $eco_out.rpt
report_stage_paths $eco_out

# hold repair by threshold-voltage swaps on the routed database after the repairs' route, for the endpoints that
# the route left under 6 ps. Hold inside the block can read 4 to 6 ps worse in flat timing at the top, and
# route-5g ended at +1.41 ps at FF with a margin of 0.5 ps here. The flavors share their footprint and pins, so
# the routing stands and the extraction of 5_5_eco_route still holds.
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/swaps.tcl
load_stage $build/5_6_eco.odb {slow fast} 1
set reports $build/reports
file mkdir $reports
set spef $build/5_5_eco_route.spef
if {![file exists $spef]} { error "$spef is missing" }
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints
report_stage 5_7_before.rpt

set margin 6.0

hold_swap_rounds 3 $margin

save_stage 5_7_eco_hold
report_stage 5_7_eco_hold.rpt
report_stage_paths 5_7

# global route on M2 to M7 (clock nets M4 to M7), then repair on the routed estimates and route again
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
load_stage $build/4_cts.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
# the platform's own reduction of every layer's capacity, which leaves room for the detailed router's access
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
save_stage 5_0_routed
report_stage 5_0_routed.rpt
report_stage_paths 5_0

# repair on the routed estimates; the incremental router follows every change from here on
global_route -start_incremental
repair_design
# as after the tree, setup repair is bounded, since beyond a few hundred moves it only trades one
# clock-gate enable path for another
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair.rpt
check_placement -verbose

set before [vt_share]
set swapped [cap_slvt_share 0.26]
puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]

connect_supplies
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_summary.rpt
report_stage_paths 5_1

# global route on M2 to M7 (clock nets M4 to M7) of the database after the clock network's repairs, then repair on
# the routed estimates and route again
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/repairs.tcl
source flow/swaps.tcl
load_stage $build/5_0_clock.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
# the platform's own reduction of every layer's capacity, which leaves room for the detailed router's access
set_global_routing_layer_adjustment M2-M7 0.25

pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_1_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_1_routed.rpt

# Repair on the routed estimates, toward the bars of the final layout, so that the first detailed route can
# be the only one (flow/eco_repair.tcl passes the routed database on unchanged where it meets them): the clock
# network's slew came before (flow/grt_clock.tcl); here data slew and fanout, setup, and hold
# to 5 ps. On route-6 the worst hold at FF went from +4.7 ps on these estimates to -7.4 ps on the extraction after
# detailed route. A margin of 12 ps found 4,076 endpoints short on route-7 and had added 1,771 buffers when it
# was stopped; the repairs after detailed route insert about 700 for that shift on the extraction, so the margin
# here stays at 5 ps. The incremental router follows every change from here on. The swaps and the hold buffers
# are made in the database, which leaves the resizer unable to go on in this session (EST-0104), so they come
# last.
set ::odb_buffers 1
set ::buffer_prefix grt_
global_route -start_incremental
# Data slew is repaired to 20% under the limit and data nets to 40 loads. On route-7 the two worst data nets,
# placement buffers' nets of 78 and 82 loads, read 1.3 and 1.7 times slower on the extraction after detailed
# route than on these estimates, and with a 10% margin route-8 and route-9 still came out of the first route
# with a pin at 104% and 107% of the limit, which cost each a second full route.
set_max_fanout 40 [current_design]
repair_design -slew_margin 20
# as after the tree, setup repair is bounded, since beyond a few hundred moves it only trades one
# clock-gate enable path for another; threshold-voltage swaps on the failing paths follow
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
repair_timing -hold -hold_margin 5 -verbose
setup_swap_rounds 20 0.22
buffer_short_hold_endpoints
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

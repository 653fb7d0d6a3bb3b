# global route on M2 to M7 (clock nets M4 to M7), then repair on the routed estimates and route again
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/repairs.tcl
source flow/swaps.tcl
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

# Repair on the routed estimates, toward the bars of the final layout, so that the first detailed route can
# be the only one (flow/eco_repair.tcl passes the routed database on unchanged where it meets them): the clock
# network's slew as after detailed route, data slew to 10% under Liberty's limit, setup, then hold with a
# margin for the route. On route-6 the worst hold at FF went from +4.7 ps on these estimates to -7.4 ps on the
# extraction after detailed route, so hold is repaired to 12 ps here. The incremental router follows every
# change from here on.
global_route -start_incremental
repair_clock_slew 55
split_clock_wires 55 BUFx12f_ASAP7_75t_L
buffer_register_clock_pins 55 BUFx4_ASAP7_75t_L
repair_design -slew_margin 10
repair_clock_slew 55
# as after the tree, setup repair is bounded, since beyond a few hundred moves it only trades one
# clock-gate enable path for another; threshold-voltage swaps on the failing paths follow, then a second
# bounded round from where they leave it
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
setup_swap_rounds 20 0.22
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
repair_timing -hold -hold_margin 12 -verbose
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

# global route of the clock tree's database, then the clock network's slew repairs on the routed estimates,
# as after detailed route: drivers sized up, long trunk wires cut, register clock pins over the limit buffered
# (flow/repairs.tcl). After these edits the resizer stops with EST-0104 (inconsistent parasitics state) for the
# rest of the session, so the repairs that follow run in the global-route stage, on a route of their own.
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/repairs.tcl
load_stage $build/4_cts.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_0_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_routed.rpt
report_stage_paths 5_0

# buffers made in the database, named apart from those of the repairs after detailed route
set ::odb_buffers 1
set ::buffer_prefix grt_
global_route -start_incremental
repair_clock_slew 55
split_clock_wires 55 BUFx12f_ASAP7_75t_L
buffer_register_clock_pins 55 BUFx4_ASAP7_75t_L
detailed_placement
global_route -end_incremental
check_placement -verbose
connect_supplies
save_stage 5_0_clock
estimate_parasitics -global_routing
report_stage 5_0_clock.rpt

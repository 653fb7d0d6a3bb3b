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

# Routed, the design is 618 ps short at SS and 267 ps at FF for hold: nets around the statistics memories
# detour by tens of um (a leaf clock net of 20 um spans 84 um of guides), and timing repair on such
# estimates only piles up buffers. This pass repairs slews and loads alone and goes on to detailed route.
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/5_1_congestion_repair_design.rpt
check_placement -verbose

connect_supplies
save_stage 5_1_grt

estimate_parasitics -global_routing
report_stage 5_1_summary.rpt
report_stage_paths 5_1

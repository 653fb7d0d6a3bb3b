# detailed route along the global route's guides, on M2 to M7
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
load_stage $build/5_1_grt.odb {slow fast} 1
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "5_1_grt.odb holds no global route" }

# the seed is fixed so that a run at the same thread count repeats; violations left after 20 iterations are
# reported rather than chased in this pass
detailed_route \
    -output_drc $reports/5_2_route_drc.rpt \
    -output_maze $build/5_2_maze.log \
    -droute_end_iter 20 \
    -or_seed 42 \
    -drc_report_iter_step 10 \
    -verbose 1

# the violations left, which decide whether the repairs after this route may keep its wires (flow/eco_repair.tcl)
set out [open $reports/5_2_route_violations.txt w]
puts $out "violations [drt::detailed_route_num_drvs]"
close $out
puts "route: [drt::detailed_route_num_drvs] violations left"

# ASAP7's technology LEF has no antenna rules, so there is nothing to repair
check_antennas -report_file $reports/5_2_antennas.rpt
save_stage 5_2_route

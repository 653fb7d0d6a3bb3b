# What-if probe, not a flow stage: the failing setup paths at SS with their launch and capture clock arrivals,
# then the register tree's root (the net that grt_balbuf drives, flow/grt_clock.tcl) moved later by one, two
# and three BUFx16f, with the worst setup and hold slack after each. Parasitics are the placement estimates
# throughout, so that the added buffers' nets are estimated like every other net; the database is not saved.
# With PARASITICS=global_routing the paths are read on the global route's estimates and the trials are not run.
# usage: ODB=build/arno_sda/5_1_grt.odb OUT=paths.rpt BUILD_DIR=build/arno_sda FLOW_HOME=/opt/orfs/flow \
#        ARNO_WIDTH=269 DONT_USE_CELLS='...' SCAN_REQUIRED=1 openroad -exit -no_init scripts/register_tree_shift.tcl
#        then scripts/failing_skew.py paths.rpt
source flow/kit.tcl
load_stage $::env(ODB) {slow fast} 1
source $platform/setRC.tcl
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3
set source [expr {[info exists ::env(PARASITICS)] ? $::env(PARASITICS) : "placement"}]
if {$source eq "global_routing"} {
    if {![grt::have_routes]} { error "$::env(ODB) holds no global route" }
    set_routing_layers -signal M2-M7 -clock M4-M7
    estimate_parasitics -global_routing
} elseif {$source eq "placement"} {
    estimate_parasitics -placement
} else {
    error "PARASITICS is placement or global_routing, not $source"
}

proc show {tag} {
    puts [format "%s: setup SS %.1f ps, TNS %.1f ps, hold SS %.1f ps, hold FF %.1f ps" $tag \
        [sta::worst_slack -corner slow -max] [sta::total_negative_slack -corner slow -max] \
        [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]]
}
report_checks -path_delay max -corner slow -group_path_count 400 -endpoint_path_count 1 -slack_max 0.0 \
    -format full_clock_expanded > $::env(OUT)
show base
if {$source ne "placement"} { exit 0 }

set block [ord::get_db_block]
set bal [$block findInst grt_balbuf]
if {$bal eq "NULL"} { error "no grt_balbuf in $::env(ODB)" }
set master [[ord::get_db] findMaster BUFx16f_ASAP7_75t_L]
set net [[$bal findITerm Y] getNet]
lassign [$bal getLocation] x y
for {set i 1} {$i <= 3} {incr i} {
    set inst [odb::dbInst_create $block $master shift_probe_$i]
    $inst setLocation [expr {$x + 2000 * $i}] $y
    $inst setPlacementStatus PLACED
    set next [odb::dbNet_create $block shift_probe_net_$i]
    $next setSigType CLOCK
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} continue
        $iterm disconnect
        $iterm connect $next
    }
    [$inst findITerm A] connect $net
    [$inst findITerm Y] connect $next
    set net $next
    estimate_parasitics -placement
    show "root later by $i BUFx16f"
}

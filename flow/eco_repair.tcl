# repairs that add or resize cells, on the extracted parasitics of the routed database after the first
# threshold-voltage swaps: hold swaps, then, where the database misses a bar, clock-net slew, data slew and
# capacitance, setup, hold; then legalization of the new and resized cells and an incremental global route. The
# detailed route runs in a session of its own (flow/eco_route.tcl), so that its memory is not added to this
# session's timer and parasitics.
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/extraction.tcl
source flow/repairs.tcl
source flow/swaps.tcl
load_stage $build/5_3_eco.odb {slow fast} 1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "5_3_eco.odb holds no global route" }

proc report_eco {file} {
    global reports
    set pins 0
    set worst 0.0
    foreach entry [clock_net_slews] {
        lassign $entry net slew over
        incr pins $over
        if {$slew > $worst} { set worst $slew }
    }
    # the violation counts read the limit checkers that this report sets up
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/[file rootname $file]_violators.rpt
    set out [open $reports/$file w]
    puts $out [format "slow wns_ps %.1f" [sta::worst_slack -corner slow -max]]
    puts $out [format "slow tns_ps %.1f" [sta::total_negative_slack -corner slow -max]]
    puts $out [format "slow whs_ps %.1f" [sta::worst_slack -corner slow -min]]
    puts $out [format "fast whs_ps %.1f" [sta::worst_slack -corner fast -min]]
    puts $out [format "fast ths_ps %.1f" [sta::total_negative_slack -corner fast -min]]
    puts $out "slew_violations [sta::max_slew_violation_count]"
    puts $out "cap_violations [sta::max_capacitance_violation_count]"
    puts $out "fanout_violations [sta::max_fanout_violation_count]"
    puts $out "clock_pins_over_60ps $pins"
    puts $out [format "clock_pin_worst_slew_ps %.1f" $worst]
    lassign [vt_counts] slvt cells
    puts $out "slvt_cells $slvt"
    puts $out "std_cells $cells"
    close $out
    puts "[file rootname $file]: [string map {\n {, }} [exec cat $reports/$file]]"
}

read_extracted $build/5_3_eco.odb $build/5_3_eco.spef
report_eco 5_4_extracted.rpt

# The repairs below add and move cells, and their route is a second full detailed route (flow/eco_route.tcl).
# Where the first route, after the setup swaps of 5_3_eco and swaps for hold, already meets every bar that the
# repairs work to, the database passes on as it is and that route is not needed. The margins stand for the
# sign-off's own extraction: data and clock pins within 95% of their slew limits. The bars other than hold are
# read first: where one of them is missed the repairs run anyway, with hold among them, and the swaps for hold
# (about 17 kept a minute on route-7) would only delay them.
proc repairs_needed {with_hold} {
    set reasons {}
    lassign [worst] setup hold_slow hold_fast
    if {$setup < 0} { lappend reasons [format "setup %.1f ps at SS" $setup] }
    if {$with_hold && $hold_slow < 0} { lappend reasons [format "hold %.1f ps at SS" $hold_slow] }
    if {$with_hold && $hold_fast < 0} { lappend reasons [format "hold %.1f ps at FF" $hold_fast] }
    if {[catch {
        set slack [sta::max_slew_check_slack]
        set limit [sta::max_slew_check_limit]
    } message]} {
        lappend reasons "slew query failed: $message"
    } elseif {$limit > 0 && ($limit - $slack) > 0.95 * $limit} {
        lappend reasons [format "a pin at %.0f%% of its slew limit" [expr {100 * ($limit - $slack) / $limit}]]
    }
    # the violation counts read the limit checkers that this report sets up; without it the fanout count crashed
    report_check_types -max_slew -max_capacitance -max_fanout -violators > $::reports/5_4_decision_violators.rpt
    foreach {name count} [list capacitance [sta::max_capacitance_violation_count] fanout [sta::max_fanout_violation_count]] {
        if {$count > 0} { lappend reasons "$count $name violations" }
    }
    set clock_worst 0.0
    foreach entry [clock_net_slews] {
        set clock_worst [expr {max($clock_worst, [lindex $entry 1])}]
    }
    if {$clock_worst > 57} { lappend reasons [format "a clock pin at %.1f ps" $clock_worst] }
    # the first route's count of the violations it left (flow/detail_route.tcl)
    set count_file $::reports/5_2_route_violations.txt
    if {[catch {exec cat $count_file} text] || ![regexp {^violations (\d+)$} [string trim $text] -> left]} {
        lappend reasons "no count of the first route's violations in $count_file"
    } elseif {$left > 0} {
        lappend reasons "$left router violations left by the first route"
    }
    return $reasons
}
set reasons [repairs_needed 0]
if {![llength $reasons]} {
    # hold by threshold-voltage swaps, which keep every wire
    hold_swap_rounds 3 6.0
    set reasons [repairs_needed 1]
}
if {![llength $reasons]} {
    puts "repairs: none needed, the routed database passes on with its wires"
    set before [vt_share]
    set swapped [cap_slvt_share 0.26]
    puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]
    connect_supplies
    save_stage 5_4_eco_repair
    report_eco 5_4_eco_repair.rpt
    report_stage_paths 5_4
    return
}
puts "repairs: needed for [join $reasons {; }]"

# cells and nets before the edits
set cells_before [dict create]
foreach inst [$block getInsts] {
    dict set cells_before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient]]
}
set nets_before [dict create]
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set pins {}
    foreach iterm [$net getITerms] { lappend pins [$iterm getName] }
    dict set nets_before [$net getName] [lsort $pins]
}

# Nets that the edits touch are estimated from placement, and all others keep their extracted parasitics.
# The global-route source fails here (RSZ-0074): the routes read back from the guides miss pins.
global_route -start_incremental
est::set_parasitics_src placement
# the platform's wire estimates are for M1 to M3; clocks are routed on M4 to M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

repair_clock_slew 55
split_clock_wires 55 BUFx12f_ASAP7_75t_L
buffer_register_clock_pins 55 BUFx4_ASAP7_75t_L
# Data pins are repaired to 10% under Liberty's limit (288 ps at SS): the full detailed route that follows lays
# some long wires longer than the route read here, and on route-5f two loads of one 173 um net went from 318.2 ps
# (on route-5e's final extraction) to 346.5 ps after it.
repair_design -slew_margin 10
# the estimates of the nets changed above are in place once the repair has run
repair_clock_slew 55

# bounded as after global route
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
repair_timing -hold -hold_margin 6 -verbose

buffer_short_hold_endpoints

set before [vt_share]
set swapped [cap_slvt_share 0.26]
puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]

# A master change keeps a cell in place only if the new master has the same outline, pins and obstructions,
# as the threshold twins do.
set footprints [dict create]
proc box_shape {box} {
    set layer [$box getTechLayer]
    list [expr {$layer eq "NULL" ? [[$box getTechVia] getName] : [$layer getName]}] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}
proc footprint {name} {
    if {[dict exists $::footprints $name]} { return [dict get $::footprints $name] }
    set master [[ord::get_db] findMaster $name]
    set shapes [list [$master getWidth] [$master getHeight]]
    foreach mterm [$master getMTerms] {
        foreach mpin [$mterm getMPins] {
            foreach box [$mpin getGeometry] { lappend shapes [list [$mterm getName] {*}[box_shape $box]] }
        }
    }
    foreach box [$master getObstructions] { lappend shapes [list OBS {*}[box_shape $box]] }
    dict set ::footprints $name [lsort $shapes]
    return [dict get $::footprints $name]
}

# legalization of new and resized cells only
set locked {}
set added 0
set resized 0
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $cells_before $name]} {
        incr added
        continue
    }
    set master [lindex [dict get $cells_before $name] 0]
    if {$master ne [[$inst getMaster] getName]} {
        incr resized
        if {[footprint $master] ne [footprint [[$inst getMaster] getName]]} continue
    }
    # moved by the clock-wire cuts above
    if {[lindex [dict get $cells_before $name] 1] ne [$inst getLocation]} continue
    if {[$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
        lappend locked $inst
    }
}
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose
puts "eco cells: $added added, $resized with a new master, [expr {[dict size $cells_before] + $added - [llength [$block getInsts]]}] removed"

# nets to route again: new, with other pins, or on a cell that moved or changed footprint
proc moved {inst} {
    set name [$inst getName]
    if {![dict exists $::cells_before $name]} { return 1 }
    lassign [dict get $::cells_before $name] master location orient
    expr {$location ne [$inst getLocation] || $orient ne [$inst getOrient]
        || [footprint $master] ne [footprint [[$inst getMaster] getName]]}
}
set changed [dict create]
foreach inst [$block getInsts] {
    if {![moved $inst]} continue
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && ![$net isSpecial]} { dict set changed [$net getName] $net }
    }
}
foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    set pins [lsort [lmap iterm [$net getITerms] { $iterm getName }]]
    if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} { dict set changed $name $net }
}
proc unroute {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}
puts "eco nets: [dict size $changed] to route again, [unroute [dict values $changed]] wires removed"

global_route -end_incremental -congestion_report_file $reports/5_4_congestion.rpt

connect_supplies
save_stage 5_4_eco_repair
# estimates on the changed nets, extracted parasitics on the others
report_eco 5_4_eco_repair.rpt
report_stage_paths 5_4


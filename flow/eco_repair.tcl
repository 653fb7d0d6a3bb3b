# repairs that add or resize cells, on the extracted parasitics of the routed database after the first
# threshold-voltage swaps: clock-net slew, data slew and capacitance, setup, hold; then legalization of the new
# and resized cells and an incremental global route. The detailed route runs in a session of its own
# (flow/eco_route.tcl), so that its memory is not added to this session's timer and parasitics.
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/extraction.tcl
load_stage $build/5_3_eco.odb {slow fast} 1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "5_3_eco.odb holds no global route" }

# worst slew and pins over 60 ps on each clock net, at either corner
proc clock_net_slews {} {
    set found {}
    foreach net [sta::find_all_clk_nets] {
        set worst 0.0
        set over 0
        foreach iterm [$net getITerms] {
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > 60} { incr over }
            if {$slew > $worst} { set worst $slew }
        }
        lappend found [list $net $worst $over]
    }
    return $found
}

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

# Clock pins are held to 60 ps by the SDC, a limit that the repairs do not see. Each clock net with a pin over
# 55 ps has its driver sized up a step. A driver at the largest size is left and listed: twins of such drivers,
# tried on route-4, shifted the skew and doubled the hold endpoints (runs/eco.rst).
# sizes by drive, each kept in its own threshold flavor
set clock_sizes {
    {BUFx2 BUFx3 BUFx4 BUFx4f BUFx5 BUFx6f BUFx8 BUFx10 BUFx12 BUFx12f BUFx16f BUFx24}
    {ICGx1 ICGx2 ICGx3 ICGx4 ICGx5}
}
proc next_clock_size {master} {
    if {![regexp {^([^_]+)(_ASAP7_75t_(L|R|SL))$} $master -> size flavor]} { return "" }
    foreach ladder $::clock_sizes {
        set i [lsearch -exact $ladder $size]
        if {$i >= 0 && $i < [llength $ladder] - 1} {
            set next [lindex $ladder [expr {$i + 1}]]$flavor
            if {[[ord::get_db] findMaster $next] ne "NULL"} { return $next }
        }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc repair_clock_slew {limit} {
    set upsized 0
    set left {}
    foreach entry [clock_net_slews] {
        lassign $entry net worst
        if {$worst <= $limit} continue
        set driver [net_driver $net]
        if {$driver eq "" || [$driver isDoNotTouch] || ![regexp {^(BUF|INV|ICG)} [[$driver getMaster] getName]]} {
            lappend left [format "%s %.0f ps" [$net getName] $worst]
            continue
        }
        set next [next_clock_size [[$driver getMaster] getName]]
        if {$next ne ""} {
            $driver swapMaster [[ord::get_db] findMaster $next]
            incr upsized
        } else {
            lappend left [format "%s %.0f ps" [$net getName] $worst]
        }
    }
    puts "clock slew: $upsized drivers upsized, [llength $left] nets over $limit ps left as they are"
    foreach entry $left { puts "clock slew: left over $limit ps: $entry" }
}

# Registers hung straight on a trunk net of the tree (driven by the largest buffer, with long wires) see that
# net's slew, over 60 ps at TT on route-5, and are clocked a leaf stage early. Each register clock pin over
# the limit gets a buffer of its own beside it, a leaf of its own.
proc buffer_register_clock_pins {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set pins {}
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal] || [[$iterm getMTerm] getName] ne "CLK"} continue
            set inst [$iterm getInst]
            if {![regexp {^(DFF|SDF)} [[$inst getMaster] getName]]} continue
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > $limit} { lappend pins [list $iterm $slew] }
        }
    }
    # the pins are gathered before any edit, since an insertion changes the nets walked above
    set count 0
    foreach entry $pins {
        lassign $entry iterm slew
        set inst [$iterm getInst]
        lassign [$inst getLocation] x y
        incr count
        insert_buffer -buffer_cell $cell -load_pins [list [sta::find_pin [$iterm getName]]] \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name eco_clkbuf_$count -net_name eco_clknet_$count
        puts [format "clock slew: %s at %.1f ps gets eco_clkbuf_%d" [$iterm getName] $slew $count]
    }
    puts "clock slew: $count register clock pins over $limit ps buffered"
}

# A clock net whose driver is at the largest size and still gives a buffer, gate or register input over the
# limit has too long a wire for one stage (route-5e: BUFx24 trunks of 60 to 130 um gave buffer inputs up to
# 128 ps at SS, and the clock port's wire to the root buffer 92 ps). The wire is cut where it is long:
# - the inputs over the limit are grouped by place (within 25 um of the farthest one left);
# - a group of one buffer with a single load (an SRAM's first clock buffer, a delay buffer), less than 120 um of
#   wire from the driver to that load, moves to midway between them, which keeps the number of stages;
# - every other group gets a repeater midway between the driver and the group's centre, and the group's
#   single-load buffers move to midway between the repeater and their loads. A repeater replaces about as much
#   wire delay as it adds, so the branch's latency changes little.
# Every point is moved along the line from the driver to the nearest spot on a row clear of the macros.
proc clock_point_free {x y} {
    foreach box $::clock_macro_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 0 }
    }
    foreach box $::clock_row_boxes {
        lassign $box x1 y1 x2 y2
        if {$x >= $x1 && $x <= $x2 && $y >= $y1 && $y <= $y2} { return 1 }
    }
    return 0
}
proc clock_midpoint {x1 y1 x2 y2} {
    for {set step 0} {$step <= 24} {incr step} {
        foreach sign {1 -1} {
            set t [expr {0.5 + $sign * $step * 0.02}]
            set x [expr {round($x1 + $t * ($x2 - $x1))}]
            set y [expr {round($y1 + $t * ($y2 - $y1))}]
            if {[clock_point_free $x $y]} { return [list $x $y] }
        }
    }
    return ""
}
proc iterm_centre {iterm} {
    set box [$iterm getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
# the only load of a buffer's output, or "" where it has more or drives a port
proc single_load {iterm} {
    set inst [$iterm getInst]
    if {![regexp {^BUF} [[$inst getMaster] getName]]} { return "" }
    set output [$inst findITerm Y]
    if {$output eq "NULL" || [$output getNet] eq "NULL" || [llength [[$output getNet] getBTerms]]} { return "" }
    set loads {}
    foreach load [[$output getNet] getITerms] {
        if {[$load isInputSignal]} { lappend loads $load }
    }
    expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}
}
proc move_clock_buffer {inst x1 y1 x2 y2} {
    set point [clock_midpoint $x1 $y1 $x2 $y2]
    if {$point eq ""} { return 0 }
    $inst setLocation {*}$point
    $inst setPlacementStatus PLACED
    return 1
}
proc split_clock_wires {limit cell} {
    set block [ord::get_db_block]
    set dbu [$block getDbUnitsPerMicron]
    set halo [expr {3 * $dbu}]
    set ::clock_macro_boxes {}
    foreach inst [$block getInsts] {
        if {![[$inst getMaster] isBlock]} continue
        set box [$inst getBBox]
        lappend ::clock_macro_boxes [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
            [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
    set ::clock_row_boxes {}
    foreach row [$block getRows] {
        set box [$row getBBox]
        lappend ::clock_row_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    # the nets and their inputs over the limit are gathered before any edit
    set entries {}
    foreach net [sta::find_all_clk_nets] {
        set source ""
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set source [iterm_centre $iterm] }
        }
        foreach bterm [$net getBTerms] {
            set box [$bterm getBBox]
            set source [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
        }
        if {$source eq ""} continue
        set over {}
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > $limit} { lappend over [list $iterm $slew] }
        }
        if {[llength $over]} { lappend entries [list $net $source $over] }
    }
    set moved 0
    set repeaters 0
    set left {}
    foreach entry $entries {
        lassign $entry net source over
        lassign $source sx sy
        set items {}
        foreach item $over {
            lassign $item iterm slew
            lassign [iterm_centre $iterm] x y
            lappend items [list $iterm $slew $x $y [expr {abs($x - $sx) + abs($y - $sy)}] [single_load $iterm]]
        }
        set items [lsort -real -decreasing -index 4 $items]
        set reach [expr {25 * $dbu}]
        while {[llength $items]} {
            lassign [lindex $items 0] - - fx fy
            set members {}
            set rest {}
            foreach item $items {
                lassign $item iterm slew x y
                if {abs($x - $fx) + abs($y - $fy) <= $reach} { lappend members $item } else { lappend rest $item }
            }
            set items $rest
            set names [lmap item $members { format "%s %.1f" [[lindex $item 0] getName] [lindex $item 1] }]
            # one buffer with a single load, less than 120 um of wire from the driver to its load: moved
            lassign [lindex $members 0] iterm slew - - - load
            if {[llength $members] == 1 && $load ne ""} {
                lassign [iterm_centre $load] lx ly
                if {abs($lx - $sx) + abs($ly - $sy) <= 120 * $dbu} {
                    if {[move_clock_buffer [$iterm getInst] $sx $sy $lx $ly]} {
                        incr moved
                        puts [format "clock wire: %s at %.1f ps moved midway to %s" [$iterm getName] $slew [$load getName]]
                    } else {
                        lappend left "[join $names {, }] (no free point)"
                    }
                    continue
                }
            }
            set cx 0.0
            set cy 0.0
            foreach item $members {
                set cx [expr {$cx + [lindex $item 2] / double([llength $members])}]
                set cy [expr {$cy + [lindex $item 3] / double([llength $members])}]
            }
            set point [clock_midpoint $sx $sy $cx $cy]
            if {$point eq ""} {
                lappend left "[join $names {, }] (no free point)"
                continue
            }
            incr repeaters
            lassign $point rx ry
            set pins [lmap item $members { sta::find_pin [[lindex $item 0] getName] }]
            # the SRAMs' clock buffers are dont_touch against timing repair, which also bars the insertion
            set held {}
            foreach item $members {
                set inst [[lindex $item 0] getInst]
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend held $inst
                }
            }
            insert_buffer -buffer_cell $cell -load_pins $pins \
                -location [list [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}]] \
                -buffer_name eco_clkrep_$repeaters -net_name eco_clkrep_net_$repeaters
            foreach inst $held { $inst setDoNotTouch 1 }
            puts [format "clock wire: %s: eco_clkrep_%d at (%.1f, %.1f) for %s" [$net getName] $repeaters \
                [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] [join $names {, }]]
            # a buffer of the group with a single load then stands midway between the repeater and its load
            foreach item $members {
                set load [lindex $item 5]
                if {$load eq ""} continue
                set inst [[lindex $item 0] getInst]
                lassign [iterm_centre $load] lx ly
                if {[move_clock_buffer $inst $rx $ry $lx $ly]} {
                    incr moved
                    puts "clock wire: [$inst getName] moved midway between eco_clkrep_$repeaters and [$load getName]"
                }
            }
        }
    }
    puts "clock wire: $moved single-load buffers moved, $repeaters repeaters added on [llength $entries] nets over $limit ps"
    foreach entry $left { puts "clock wire: left over $limit ps: $entry" }
}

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

# Hold repair can leave a few endpoints short (RSZ-0064). Each of those with setup slack to spare gets a
# buffer of its own in front of it.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers 0
# a slack query while the search's results are walked crashes OpenSTA, so the endpoints are gathered first
set short_pins {}
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    lappend short_pins [get_property $end endpoint]
}
foreach pin $short_pins {
    if {![string match */* [get_full_name $pin]] || [get_property $pin slack_max] < 40} continue
    insert_buffer -buffer_cell $hold_buffer -load_pins $pin
    incr hold_buffers
}
puts "hold: $hold_buffers $hold_buffer inserted before endpoints left short"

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


# repair on the routed database's extracted parasitics, then route of the nets that changed
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/extraction.tcl
load_stage $build/5_2_route.odb {slow fast} 1
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

if {![grt::have_routes]} { error "5_2_route.odb holds no global route" }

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

read_extracted $build/5_2_route.odb $build/5_2_route.spef
report_eco 5_3_extracted.rpt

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
# 55 ps has its driver sized up a step or, at the largest size, a twin of the driver placed among the farther
# half of its loads and fed from the same net, so the tree keeps its depth.
set clock_sizes {
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
proc next_clock_size {master} {
    foreach ladder $::clock_sizes {
        set i [lsearch -exact $ladder $master]
        if {$i >= 0 && $i < [llength $ladder] - 1} { return [lindex $ladder [expr {$i + 1}]] }
    }
    return ""
}

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc split_clock_net {net driver name} {
    set block [ord::get_db_block]
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![[$iterm getInst] isDoNotTouch]} { lappend loads [list $iterm {*}[centre [$iterm getBBox]]] }
    }
    if {[llength $loads] < 2} { return 0 }
    set xs [lmap load $loads { lindex $load 1 }]
    set ys [lmap load $loads { lindex $load 2 }]
    set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
    set half [expr {[llength $sorted] / 2}]
    set low [lrange $sorted 0 [expr {$half - 1}]]
    set high [lrange $sorted $half end]

    # the twin takes the half whose centroid lies farther from the driver
    lassign [$driver getLocation] dx dy
    set far {}
    set far_distance -1
    foreach group [list $low $high] {
        set cx [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 1 }]] / double([llength $group]))}]
        set cy [expr {round([tcl::mathop::+ {*}[lmap load $group { lindex $load 2 }]] / double([llength $group]))}]
        set distance [expr {abs($cx - $dx) + abs($cy - $dy)}]
        if {$distance > $far_distance} {
            set far $group
            set far_distance $distance
            set far_x $cx
            set far_y $cy
        }
    }

    set twin [odb::dbInst_create $block [$driver getMaster] $name]
    set twin_net [odb::dbNet_create $block ${name}_net]
    $twin_net setSigType CLOCK
    foreach iterm [$driver getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
        if {[$iterm isOutputSignal]} {
            [$twin findITerm [[$iterm getMTerm] getName]] connect $twin_net
        }
    }
    foreach load $far {
        set iterm [lindex $load 0]
        $iterm disconnect
        $iterm connect $twin_net
    }
    $twin setLocation $far_x [expr {$far_y - $far_y % 270}]
    $twin setPlacementStatus PLACED
    return 1
}

set clock_twins 0
proc repair_clock_slew {limit} {
    set upsized 0
    set split 0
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
        } elseif {[split_clock_net $net $driver eco_clkbuf_[incr ::clock_twins]]} {
            incr split
        } else {
            lappend left [format "%s %.0f ps" [$net getName] $worst]
        }
    }
    puts "clock slew: $upsized drivers upsized, $split nets split, [llength $left] nets over $limit ps left as they are"
    foreach entry $left { puts "clock slew: left over $limit ps: $entry" }
}

repair_clock_slew 55
repair_design
# the estimates of the nets changed above are in place once the repair has run
repair_clock_slew 55

# bounded as after global route
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
repair_timing -hold -hold_margin 5 -verbose

# Hold repair can leave a few endpoints short (RSZ-0064). Each of those with setup slack to spare gets a
# buffer of its own in front of it.
set hold_buffer BUFx2_ASAP7_75t_R
set hold_buffers 0
foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
    set pin [get_property $end endpoint]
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

global_route -end_incremental -congestion_report_file $reports/5_3_congestion.rpt

# Started from a saved database, the router routes every net again along its guides, with the memory of a
# full route. It can stop on a pin with no access point (DRT-1231) on a net that the edits did not touch;
# that net loses its wire too, and the route runs again, at most three times.
proc named_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text \n] {
        if {![string match {*DRT-1231*} $line]} continue
        foreach token [regexp -all -inline {[^\s(),:]+} $line] {
            set net [$block findNet $token]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    lsort -unique $nets
}
for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        tee -variable router_log [list detailed_route \
            -output_drc $reports/5_3_eco_route_drc.rpt \
            -output_maze $build/5_3_maze.log \
            -droute_end_iter 20 \
            -or_seed 42 \
            -drc_report_iter_step 10 \
            -verbose 1]
    } message]
    if {!$failed} break
    set nets [named_nets $router_log]
    if {$message ne "DRT-1231" || $attempt == 3 || ![llength $nets]} { error $message }
    puts "route: attempt $attempt stopped on DRT-1231, [unroute $nets] more wires removed"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} { error "$violations router violations left after the ECO route, see $reports/5_3_eco_route_drc.rpt" }

connect_supplies
save_stage 5_3_eco_route

read_extracted $build/5_3_eco_route.odb $build/5_3_eco_route.spef
report_eco 5_3_eco_route.rpt
report_stage_paths 5_3

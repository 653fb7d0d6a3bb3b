# Repairs shared by the global-route stage (on the routed estimates) and the repairs after detailed route (on the
# extracted parasitics): the clock network's slew (drivers sized up, long trunk wires cut, register clock pins
# buffered) and buffers before hold endpoints that repair_timing left short. Each reads the parasitics loaded in
# the session.

# A buffer in front of the given loads (dbITerms of one net), at (x, y) in database units. Where the session's
# parasitics were read from a SPEF (the repairs after detailed route), the resizer inserts it. After
# estimate_parasitics, on placement and global-route estimates alike, this OpenROAD's insert_buffer stops with
# EST-0104 (inconsistent parasitics state), so a stage that sets ::odb_buffers makes the buffer in the database
# and estimates again once it is placed and routed.
set ::odb_buffers 0
# the names of the buffers that these repairs add begin with the stage's prefix
set ::buffer_prefix eco_
proc add_buffer {master_name name net_name loads x y} {
    set block [ord::get_db_block]
    if {!$::odb_buffers} {
        set dbu [$block getDbUnitsPerMicron]
        set pins [lmap iterm $loads { sta::find_pin [$iterm getName] }]
        insert_buffer -buffer_cell $master_name -load_pins $pins \
            -location [list [expr {double($x) / $dbu}] [expr {double($y) / $dbu}]] \
            -buffer_name $name -net_name $net_name
        return
    }
    set input [[lindex $loads 0] getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
    set net [odb::dbNet_create $block $net_name]
    $net setSigType [$input getSigType]
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $net
    }
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation [expr {int($x)}] [expr {int($y)}]
    $buffer setPlacementStatus PLACED
}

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
        add_buffer $cell ${::buffer_prefix}clkbuf_$count ${::buffer_prefix}clknet_$count [list $iterm] $x $y
        puts [format "clock slew: %s at %.1f ps gets %sclkbuf_%d" [$iterm getName] $slew $::buffer_prefix $count]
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
# The straight line is tried first. Where the macros cover all of it, the two Manhattan paths, through the
# corner (x2, y1) or (x1, y2), are walked at the same fractions of their length, since the wire runs along one
# of them anyway.
proc clock_midpoint {x1 y1 x2 y2} {
    for {set step 0} {$step <= 24} {incr step} {
        foreach sign {1 -1} {
            set t [expr {0.5 + $sign * $step * 0.02}]
            set x [expr {round($x1 + $t * ($x2 - $x1))}]
            set y [expr {round($y1 + $t * ($y2 - $y1))}]
            if {[clock_point_free $x $y]} { return [list $x $y] }
        }
    }
    set width [expr {abs($x2 - $x1)}]
    set height [expr {abs($y2 - $y1)}]
    set length [expr {$width + $height}]
    if {$length == 0} { return "" }
    foreach corner {x y} {
        for {set step 0} {$step <= 24} {incr step} {
            foreach sign {1 -1} {
                set run [expr {(0.5 + $sign * $step * 0.02) * $length}]
                if {$corner eq "x"} {
                    set along_x [expr {min($run, $width)}]
                    set along_y [expr {max(0.0, $run - $width)}]
                } else {
                    set along_y [expr {min($run, $height)}]
                    set along_x [expr {max(0.0, $run - $height)}]
                }
                set x [expr {round($x1 + ($x2 >= $x1 ? 1 : -1) * $along_x)}]
                set y [expr {round($y1 + ($y2 >= $y1 ? 1 : -1) * $along_y)}]
                if {[clock_point_free $x $y]} { return [list $x $y] }
            }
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
set clock_moved {}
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
            # One buffer with a single load, less than 120 um of wire from the driver to its load, is moved midway.
            # A buffer still over the limit after a move gets a repeater in front of it, since a second move
            # halves its input wire again without ending it.
            lassign [lindex $members 0] iterm slew - - - load
            if {[llength $members] == 1 && $load ne "" && [lsearch -exact $::clock_moved [[$iterm getInst] getName]] < 0} {
                lassign [iterm_centre $load] lx ly
                if {abs($lx - $sx) + abs($ly - $sy) <= 120 * $dbu} {
                    if {[move_clock_buffer [$iterm getInst] $sx $sy $lx $ly]} {
                        incr moved
                        lappend ::clock_moved [[$iterm getInst] getName]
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
            # the SRAMs' clock buffers are dont_touch against timing repair, which also bars the insertion
            set held {}
            foreach item $members {
                set inst [[lindex $item 0] getInst]
                if {[$inst isDoNotTouch]} {
                    $inst setDoNotTouch 0
                    lappend held $inst
                }
            }
            add_buffer $cell ${::buffer_prefix}clkrep_$repeaters ${::buffer_prefix}clkrep_net_$repeaters \
                [lmap item $members { lindex $item 0 }] $rx $ry
            foreach inst $held { $inst setDoNotTouch 1 }
            puts [format "clock wire: %s: %sclkrep_%d at (%.1f, %.1f) for %s" [$net getName] $::buffer_prefix $repeaters \
                [expr {double($rx) / $dbu}] [expr {double($ry) / $dbu}] [join $names {, }]]
            # a buffer of the group with a single load then stands midway between the repeater and its load
            foreach item $members {
                set load [lindex $item 5]
                if {$load eq ""} continue
                set inst [[lindex $item 0] getInst]
                lassign [iterm_centre $load] lx ly
                if {[move_clock_buffer $inst $rx $ry $lx $ly]} {
                    incr moved
                    lappend ::clock_moved [$inst getName]
                    puts "clock wire: [$inst getName] moved midway between ${::buffer_prefix}clkrep_$repeaters and [$load getName]"
                }
            }
        }
    }
    puts "clock wire: $moved single-load buffers moved, $repeaters repeaters added on [llength $entries] nets over $limit ps"
    foreach entry $left { puts "clock wire: left over $limit ps: $entry" }
}

# Hold repair can leave a few endpoints short (RSZ-0064). Each of those with setup slack to spare gets a
# buffer of its own in front of it.
proc buffer_short_hold_endpoints {} {
    set hold_buffer BUFx2_ASAP7_75t_R
    set hold_buffers 0
    # a slack query while the search's results are walked crashes OpenSTA, so the endpoints are gathered first
    set short_pins {}
    foreach end [find_timing_paths -path_delay min -corner fast -group_path_count 1000 -endpoint_path_count 1 -slack_max 0] {
        lappend short_pins [get_property $end endpoint]
    }
    foreach pin $short_pins {
        if {![string match */* [get_full_name $pin]] || [get_property $pin slack_max] < 40} continue
        incr hold_buffers
        set inst [sta::sta_to_db_inst [$pin instance]]
        set iterm [$inst findITerm [get_property $pin lib_pin_name]]
        lassign [$inst getLocation] x y
        if {$::odb_buffers} {
            add_buffer $hold_buffer ${::buffer_prefix}holdbuf_$hold_buffers ${::buffer_prefix}holdnet_$hold_buffers \
                [list $iterm] $x $y
        } else {
            # as before the database path existed: the resizer picks the place
            insert_buffer -buffer_cell $hold_buffer -load_pins $pin
        }
    }
    puts "hold: $hold_buffers $hold_buffer inserted before endpoints left short"
}

# Threshold-voltage swaps for setup and hold, shared by the global-route stage and the stages after detailed
# route. The flavors of a cell share its footprint and pins, so a swap keeps every wire in place.

# Sizing, buffering and moves would each need a new route. On a routed database repair_timing -sequence vt_swap
# crashed here (signal 11), so each round swaps every LVT and RVT cell on the failing paths to its SLVT twin.
proc swap_failing_paths {} {
    set clock [clock_cells]
    set chosen [dict create]
    foreach path_end [find_timing_paths -path_delay max -corner slow -group_path_count 2000 -endpoint_path_count 1 -slack_max 0] {
        foreach pin [[$path_end path] pins] {
            set inst [sta::sta_to_db_inst [$pin instance]]
            if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock $inst]} continue
            set master [[$inst getMaster] getName]
            if {[string match ICG* $master] || ![regexp {^(.*_ASAP7_75t_)(L|R)$} $master -> stem]} continue
            dict set chosen $inst ${stem}SL
        }
    }
    # the paths go stale once a master changes, so the swaps follow the search
    return [swap_masters $chosen]
}

# the paths' pins include their clock paths, whose buffers stay as built
proc clock_cells {} {
    set cells [dict create]
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set cells [$iterm getInst] 1 }
        }
    }
    return $cells
}

proc swap_masters {chosen} {
    set swapped 0
    dict for {inst name} $chosen {
        set twin [[ord::get_db] findMaster $name]
        if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
        $inst swapMaster $twin
        incr swapped
    }
    return $swapped
}

# the timer's worst slacks: setup at SS, hold at SS and FF
proc worst {} {
    list [sta::worst_slack -corner slow -max] [sta::worst_slack -corner slow -min] [sta::worst_slack -corner fast -min]
}

# Each endpoint under the margin: every cell of its path but the clock network's, the launching and capturing
# registers included, is tried at each other flavor, and a swap is kept only if the endpoint's hold slack grows
# while setup at SS and hold at SS and FF, over the whole design, get no worse than they were or than 0 ps. A
# slack query while a search's results are walked crashes OpenSTA, so the endpoints and their cells are
# gathered first.
proc hold_trials {margin} {
    set clock [clock_cells]
    set ends {}
    foreach corner {slow fast} {
        foreach path_end [find_timing_paths -path_delay min -corner $corner -group_path_count 1000 \
                -endpoint_path_count 1 -slack_max $margin] {
            set cells {}
            foreach pin [[$path_end path] pins] {
                set inst [sta::sta_to_db_inst [$pin instance]]
                if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock $inst]} continue
                if {[string match ICG* [[$inst getMaster] getName]]} continue
                lappend cells $inst
            }
            lappend ends [list [get_full_name [$path_end pin]] [lsort -unique $cells]]
        }
    }
    set kept 0
    foreach entry $ends {
        lassign $entry endpoint cells
        set pin [get_pins $endpoint]
        foreach inst $cells {
            set slack [get_property $pin slack_min]
            if {$slack >= $margin} break
            lassign [worst] setup hold_slow hold_fast
            set master [[$inst getMaster] getName]
            if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> stem flavor]} continue
            set best $master
            set best_slack $slack
            foreach other {SL L R} {
                if {$other eq $flavor} continue
                set twin [[ord::get_db] findMaster ${stem}$other]
                if {$twin eq "NULL" || [$twin getWidth] != [[$inst getMaster] getWidth]} continue
                $inst swapMaster $twin
                lassign [worst] new_setup new_slow new_fast
                set new_slack [get_property $pin slack_min]
                if {$new_slack > $best_slack && $new_setup >= min(0.0, $setup) && $new_slow >= min(0.0, $hold_slow)
                        && $new_fast >= min($hold_fast, 0.0)} {
                    set best ${stem}$other
                    set best_slack $new_slack
                }
            }
            $inst swapMaster [[ord::get_db] findMaster $best]
            if {$best ne $master} {
                incr kept
                puts [format "hold swap: %s %s to %s, %s from %.2f to %.2f ps" [$inst getName] $master $best $endpoint $slack $best_slack]
            }
        }
    }
    return [list [llength $ends] $kept]
}


# setup swaps in rounds, until no failing path has a cell left to swap or the SLVT share passes the cap
proc setup_swap_rounds {rounds cap} {
    for {set round 1} {$round <= $rounds} {incr round} {
        set swapped [swap_failing_paths]
        puts [format "vt swap: round %d, %d cells to SLVT, setup WNS %.1f ps at SS, SLVT share %.1f%%" $round $swapped \
            [sta::worst_slack -corner slow -max] [expr {100 * [vt_share]}]]
        if {$swapped == 0 || [vt_share] > $cap} break
    }
}

# hold swaps in rounds, until a round keeps none
proc hold_swap_rounds {rounds margin} {
    for {set round 1} {$round <= $rounds} {incr round} {
        lassign [hold_trials $margin] ends kept
        lassign [worst] setup hold_slow hold_fast
        puts [format "hold swap: round %d, %d endpoints under %.1f ps, %d swaps kept; setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" \
            $round $ends $margin $kept $setup $hold_slow $hold_fast]
        if {$kept == 0} break
    }
}

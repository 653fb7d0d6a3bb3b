# hold repair by threshold-voltage swaps on the routed database after the repairs' route, for the endpoints that
# the route left under 6 ps. Hold inside the block can read 4 to 6 ps worse in flat timing at the top, and
# route-5g ended at +1.41 ps at FF with a margin of 0.5 ps here. The flavors share their footprint and pins, so
# the routing stands and the extraction of 5_5_eco_route still holds.
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
load_stage $build/5_6_eco.odb {slow fast} 1
set reports $build/reports
file mkdir $reports
set spef $build/5_5_eco_route.spef
if {![file exists $spef]} { error "$spef is missing" }
foreach corner $corners {
    read_spef -corner $corner $spef
}
read_constraints
report_stage 5_7_before.rpt

set margin 6.0

proc clock_cells {} {
    set cells [dict create]
    foreach net [sta::find_all_clk_nets] {
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { dict set cells [$iterm getInst] 1 }
        }
    }
    return $cells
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

for {set round 1} {$round <= 3} {incr round} {
    lassign [hold_trials $margin] ends kept
    lassign [worst] setup hold_slow hold_fast
    puts [format "hold swap: round %d, %d endpoints under %.1f ps, %d swaps kept; setup %.2f ps at SS, hold %.2f ps at SS and %.2f ps at FF" \
        $round $ends $margin $kept $setup $hold_slow $hold_fast]
    if {$kept == 0} break
}

save_stage 5_7_eco_hold
report_stage 5_7_eco_hold.rpt
report_stage_paths 5_7

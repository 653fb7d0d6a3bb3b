# setup repair on the routed database's extracted parasitics by threshold-voltage swaps alone
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/extraction.tcl
# the stage runs twice: after detailed route (ECO_IN 5_2_route, ECO_OUT 5_3_eco) and after the route of the
# repairs that add cells (5_5_eco_route, 5_6_eco)
foreach name {ECO_IN ECO_OUT} {
    if {![info exists ::env($name)]} { error "$name is not set" }
}
set eco_in $::env(ECO_IN)
set eco_out $::env(ECO_OUT)
load_stage $build/$eco_in.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

read_extracted $build/$eco_in.odb $build/$eco_in.spef
report_stage ${eco_out}_extracted.rpt
report_stage_paths ${eco_out}_extracted

# The flavors of a cell share its footprint and pins, so a swap leaves every wire in place and the database
# needs no new route; sizing, buffering and moves would each need one. repair_timing -sequence vt_swap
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

for {set round 1} {$round <= 40} {incr round} {
    set swapped [swap_failing_paths]
    puts [format "vt swap: round %d, %d cells to SLVT, setup WNS %.1f ps at SS, SLVT share %.1f%%" $round $swapped \
        [sta::worst_slack -corner slow -max] [expr {100 * [vt_share]}]]
    if {$swapped == 0 || [vt_share] > 0.26} break
}

set before [vt_share]
set swapped [cap_slvt_share 0.26]
puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]

save_stage $eco_out
report_stage $eco_out.rpt
report_stage_paths $eco_out

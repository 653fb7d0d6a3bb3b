source flow/kit.tcl
source flow/outline.tcl
source flow/vt_share.tcl
load_stage $build/2_floorplan.odb
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# timing-driven placement buffers every net again, and the synthesis buffers only slow it down
remove_buffers

# a buffer at every port; ports under case analysis and the still unconnected scan ports follow after stitching
buffer_ports -buffer_cell BUFx2_ASAP7_75t_L

# tie cells next to their loads
foreach {cell port} {TIEHIx1_ASAP7_75t_L H TIELOx1_ASAP7_75t_L L} {
    set library [get_name [get_property [lindex [get_lib_cells */$cell] 0] library]]
    repair_tie_fanout -separation 0 $library/$cell/$port
}

# placement density from the cells' share of the rows left free by the macros and their halos
set cell_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getType] eq "CORE"} {
        set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / 1e6}]
    }
}
set row_area 0
foreach row [$block getRows] {
    set box [$row getBBox]
    set row_area [expr {$row_area + ([$box xMax] - [$box xMin]) * ([$box yMax] - [$box yMin]) / 1e6}]
}
set density [expr {min(0.85, max(0.60, $cell_area / $row_area + 0.10))}]
puts [format "cells %.0f um2 on %.0f um2 of rows (%.1f%%), target density %.2f" \
    $cell_area $row_area [expr {100 * $cell_area / $row_area}] $density]

# global placement, timing driven
global_placement -timing_driven -routability_driven -density $density

# cell density at the inside corner against the average
set corner_blockages {}
foreach blockage [$block getBlockages] {
    if {![$blockage isSystemReserved] && [$blockage getMaxDensity] > 0} { lappend corner_blockages $blockage }
}
set corner_area 0
set corner_cells 0
foreach blockage $corner_blockages {
    set box [$blockage getBBox]
    set corner_area [expr {$corner_area + [$box getDX] * [$box getDY] / 1e6}]
    foreach inst [$block getInsts] {
        if {[[$inst getMaster] getType] ne "CORE"} continue
        set cell [$inst getBBox]
        set dx [expr {min([$cell xMax], [$box xMax]) - max([$cell xMin], [$box xMin])}]
        set dy [expr {min([$cell yMax], [$box yMax]) - max([$cell yMin], [$box yMin])}]
        if {$dx > 0 && $dy > 0} { set corner_cells [expr {$corner_cells + $dx * $dy / 1e6}] }
    }
}
puts [format "inside corner: cells cover %.1f%% against %.1f%% on all rows" \
    [expr {100 * $corner_cells / $corner_area}] [expr {100 * $cell_area / $row_area}]]

# the detailed placer takes a partial blockage for a hard one and flags the taps under it,
# so the corner blockages go once global placement has spread the cells
foreach blockage $corner_blockages {
    odb::dbBlockage_destroy $blockage
}

scan_step stitch

# insert_buffer crashes while it makes up an instance name (ODB makeNewName), so each buffer is named
proc buffer_bare_ports {} {
    set block [ord::get_db_block]
    foreach port [$block getBTerms] {
        set net [$port getNet]
        if {$net eq "NULL" || [$net getSigType] ne "SIGNAL" || [llength [$net getITerms]] == 0} continue
        if {[sta::is_clock_src [sta::find_pin [$port getName]]]} continue
        set buffered 0
        foreach iterm [$net getITerms] {
            if {[string match BUF* [[[$iterm getInst] getMaster] getName]]} { set buffered 1 }
        }
        if {$buffered} continue
        set name [string map {[ _ ] {}} [$port getName]]
        insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -net [sta::find_net [$net getName]] \
            -buffer_name port_buffer_$name -net_name port_net_$name
    }
}
buffer_bare_ports
save_stage 3_1_place_gp

# electrical repair
estimate_parasitics -placement
repair_design
save_stage 3_2_place_resized

# legalize, repair setup on the placed wires, legalize again
detailed_placement
estimate_parasitics -placement
repair_timing -setup -skip_last_gasp -repair_tns 20
detailed_placement
check_placement -verbose

# a slack-ordered swap back to LVT leaves room for the repairs after the clock tree
set before [vt_share]
set swapped [cap_slvt_share 0.26]
puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
save_stage 3_3_place_dp

# reports read by flow/check_place.tcl
estimate_parasitics -placement
check_setup -verbose > $reports/3_check_setup.rpt
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
    > $reports/3_timing.rpt

set summary [open $reports/3_summary.rpt w]
puts $summary [format "wns_ps %.1f" [sta::time_sta_ui [sta::worst_slack_cmd max]]]
puts $summary [format "tns_ps %.1f" [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
lassign [vt_counts] slvt cells
puts $summary "slvt_cells $slvt"
puts $summary "std_cells $cells"

# macros: placed and fixed, over the L, orientation from the floorplan, no overlap
set macros {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} { lappend macros $inst }
}
foreach inst $macros {
    set box [$inst getBBox]
    set problems {}
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} { lappend problems "status [$inst getPlacementStatus]" }
    if {[$inst getOrient] ni {R0 MY}} { lappend problems "orientation [$inst getOrient]" }
    if {![over_outline [um [$box xMin]] [um [$box yMin]] [um [$box xMax]] [um [$box yMax]]]} { lappend problems "outside the L" }
    foreach other $macros {
        if {$other eq $inst} continue
        set other_box [$other getBBox]
        if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
            [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
            lappend problems "overlaps [$other getName]"
        }
    }
    puts $summary [format "macro %s %s %s" [$inst getName] [expr {[llength $problems] ? "illegal" : "legal"}] [join $problems ", "]]
}
puts $summary "macros [llength $macros]"

# supplies: every supply pin on its net, and each net's grid joined to its pins
set unconnected 0
foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
        if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
            puts "unconnected supply pin [$iterm getName]"
            incr unconnected
        }
    }
}
puts $summary "unconnected_supply_pins $unconnected"
foreach net {VDD VSS} {
    set failed [catch {check_power_grid -net $net -error_file $reports/3_grid_$net.rpt} message]
    puts $summary "grid $net [expr {$failed ? "open" : "connected"}]"
    if {$failed} { puts "check_power_grid $net: $message" }
}
close $summary

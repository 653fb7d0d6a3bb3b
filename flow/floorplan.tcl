source flow/kit.tcl
source flow/outline.tcl

read_kit
read_verilog $build/1_synth.v
link_design arno_sda
read_constraints
set_kit_rules
set block [ord::get_db_block]

# rectilinear die and core
initialize_floorplan -die_area $die_polygon -core_area $core_polygon -site asap7sc7p5t
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7
puts [format "outline: W %.3f um, H %.3f um, notch from (%.3f, %.3f), L area %.0f um2" \
    $die_width $die_height $notch_x $notch_y [expr {$die_width * $die_height - ($die_width - $notch_x) * ($die_height - $notch_y)}]]

proc macros_of {master_name} {
    set found {}
    foreach inst [[ord::get_db_block] getInsts] {
        if {[[$inst getMaster] getName] eq $master_name} { dict set found [$inst getName] $inst }
    }
    set sorted {}
    foreach name [lsort [dict keys $found]] { lappend sorted [dict get $found $name] }
    return $sorted
}

proc master_size {master_name} {
    set master [[ord::get_db] findMaster $master_name]
    list [um [$master getWidth]] [um [$master getHeight]]
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
}

set stats_rams [macros_of fakeram_256x128]
set cost_banks [macros_of fakeram7_256x32]
if {[llength $stats_rams] != 2 || [llength $cost_banks] != 8} {
    error "expected 2 fakeram_256x128 and 8 fakeram7_256x32, found [llength $stats_rams] and [llength $cost_banks]"
}
lassign [master_size fakeram_256x128] stats_width stats_height
lassign [master_size fakeram7_256x32] bank_width bank_height

# channels for macro pins, which all lie on the macros' west edge in R0
set stats_channel 10.0
set bank_channel 6.0
set macro_gap 2.0

# statistics SRAMs side by side across the middle of the west arm, pins west toward the evaluator
# The block stands in the arm's east part, so that the evaluator and all eight banks share the part west of it
# and no bank's data has to pass round the memories.
set stats_block [expr {2 * $stats_width + $stats_channel}]
set stats_east_gap 25.0
set stats_left [um [snap [expr {($core_notch_x - $stats_east_gap - $stats_block) * 1000}] 54]]
set stats_bottom [um [snap [expr {($west_middle_y - $stats_height / 2) * 1000}] 270]]
set x $stats_left
foreach inst $stats_rams {
    put_macro $inst $x $stats_bottom R0
    set x [expr {$x + $stats_width + $stats_channel}]
}

# cost banks: two pairs along the north and two along the south edge, at a quarter and three quarters of the
# way from the west edge to the statistics SRAMs
# the west bank of a pair is mirrored, so both face the channel between them
set pair_width [expr {2 * $bank_width + $bank_channel}]
set west_pair [um [snap [expr {($stats_left / 4 - $pair_width / 2) * 1000}] 54]]
set east_pair [um [snap [expr {($stats_left * 3 / 4 - $pair_width / 2) * 1000}] 54]]
# The banks' pins are 24 nm squares on M4, which the router reaches only on an M4 track, so each bank row
# is moved up (south) or down (north) until its pins lie on the track grid.
proc pin_track_offset {master_name y} {
    set tech [ord::get_db_tech]
    set grid [[ord::get_db_block] findTrackGrid [$tech findLayer M4]]
    lassign [lrange [$grid getGridY] 0 1] origin next
    set pitch [expr {$next - $origin}]
    set master [[ord::get_db] findMaster $master_name]
    foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] ne "SIGNAL"} continue
        set box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
        set centre [expr {round($y * 1000) + ([$box yMin] + [$box yMax]) / 2}]
        return [list [expr {($centre - $origin) % $pitch}] $pitch]
    }
    error "$master_name has no signal pin"
}
lassign [pin_track_offset fakeram7_256x32 $core_bottom] offset pitch
set south_row [expr {$core_bottom + ($offset ? $pitch - $offset : 0) / 1000.0}]
set north_row [expr {$core_top - $bank_height}]
lassign [pin_track_offset fakeram7_256x32 $north_row] offset pitch
set north_row [expr {$north_row - $offset / 1000.0}]
set index 0
foreach row [list $south_row $north_row] {
    foreach pair [list $west_pair $east_pair] {
        put_macro [lindex $cost_banks $index] $pair $row MY
        put_macro [lindex $cost_banks [expr {$index + 1}]] [expr {$pair + $bank_width + $bank_channel}] $row R0
        incr index 2
    }
}
set south_row_end [expr {$east_pair + $pair_width}]

foreach inst [concat $stats_rams $cost_banks] {
    set box [$inst getBBox]
    set center_x [um [expr {([$box xMin] + [$box xMax]) / 2}]]
    set center_y [um [expr {([$box yMin] + [$box yMax]) / 2}]]
    set distance [expr {hypot($center_x - $west_middle_x, $center_y - $west_middle_y)}]
    puts [format "macro %-40s %-16s %-3s at (%8.3f, %8.3f), %5.1f um from the west arm's middle" \
        [$inst getName] [[$inst getMaster] getName] [$inst getOrient] [um [$box xMin]] [um [$box yMin]] $distance]
}

# inside corner: the sample pins and the lanes meet here, so cell density is held below the average
set cell_area 0
set macro_area 0
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
    if {[$master isBlock]} {
        set macro_area [expr {$macro_area + $area}]
    } else {
        set cell_area [expr {$cell_area + $area}]
    }
}
set core_area [expr {($core_right - $core_left) * ($core_top - $core_bottom) - ($core_right - $core_notch_x) * ($core_top - $core_notch_y)}]
set average_density [expr {$cell_area / ($core_area - $macro_area)}]
set corner_density [expr {max(5, int(90 * $average_density))}]
set corner_reach 20.0
create_blockage -region [list [expr {$notch_x - $corner_reach}] [expr {$notch_y - $corner_reach}] $core_notch_x [expr {$notch_y + $corner_reach}]] \
    -max_density $corner_density
create_blockage -region [list $core_notch_x [expr {$notch_y - $corner_reach}] [expr {$notch_x + $corner_reach}] $core_notch_y] \
    -max_density $corner_density
puts [format "utilisation %.1f%% of the L (cells %.0f um2, macros %.0f um2), cells on the free core %.1f%%, inside corner held to %d%%" \
    [expr {100 * ($cell_area + $macro_area) / $core_area}] $cell_area $macro_area [expr {100 * $average_density}] $corner_density]
set width_for_target [expr {sqrt(1.5 * ($cell_area + $macro_area) / (0.54 * 0.8))}]
puts [format "a width of %.1f um would give 54%% of the L" $width_for_target]

# pins
proc ports_in_order {names} {
    set block [ord::get_db_block]
    set found {}
    foreach name $names {
        set port [$block findBTerm $name]
        if {$port ne "NULL"} {
            lappend found $port
            continue
        }
        set bits {}
        foreach port [$block getBTerms] {
            if {[regexp {^(.*)\[(\d+)\]$} [$port getName] -> bus bit] && $bus eq $name} {
                lappend bits [list $bit $port]
            }
        }
        if {![llength $bits]} { error "no port $name" }
        foreach bit [lsort -integer -index 0 $bits] { lappend found [lindex $bit 1] }
    }
    return $found
}

# tracks: offset and pitch in um of each pin layer across the edge
set tracks {M4 {0.012 0.048} M5 {0.012 0.048} M6 {0.016 0.064}}
set pin_width {M4 0.024 M5 0.024 M6 0.032}
set pin_depth 0.3
set pin_clearance 2.0
set placed_ports {}

# side is the direction in which the die lies from the edge; layers alternate along the edge
proc place_edge {ports side edge_position from to layers} {
    global tracks pin_width pin_depth pin_clearance placed_ports
    set count [llength $ports]
    set from [expr {$from + $pin_clearance}]
    set to [expr {$to - $pin_clearance}]
    set step [expr {($to - $from) / max($count - 1, 1)}]
    set last {}
    for {set index 0} {$index < $count} {incr index} {
        set port [lindex $ports $index]
        set layer [lindex $layers [expr {$index % [llength $layers]}]]
        lassign [dict get $tracks $layer] offset pitch
        set along [expr {$offset + round(($from + $index * $step - $offset) / $pitch) * $pitch}]
        set along [format %.3f $along]
        if {[dict exists $last $layer] && $along <= [dict get $last $layer]} {
            error "edge too short for [llength $ports] pins on $layers"
        }
        dict set last $layer $along
        set width [dict get $pin_width $layer]
        switch $side {
            north { set location [list $along [expr {$edge_position + $pin_depth / 2}]]; set size [list $width $pin_depth] }
            south { set location [list $along [expr {$edge_position - $pin_depth / 2}]]; set size [list $width $pin_depth] }
            east  { set location [list [expr {$edge_position + $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
            west  { set location [list [expr {$edge_position - $pin_depth / 2}] $along]; set size [list $pin_depth $width] }
        }
        place_pin -pin_name [$port getName] -layer $layer -location $location -pin_size $size
        lappend placed_ports [$port getName]
    }
}

# originals on the notch's horizontal inner edge, predictions on its vertical inner edge
place_edge [ports_in_order {orig_valid orig_ready orig_first orig_ctu orig_data}] south $notch_y $notch_x $die_width M5
place_edge [ports_in_order {pred_valid pred_ready pred_first pred_last pred_ctu pred_data}] west $notch_x $notch_y $die_height {M4 M6}

# split tree on the west edge
place_edge [ports_in_order {tree_valid tree_ready tree_first tree_last tree_data}] east 0 0 $die_height {M4 M6}

# register port, clocks, resets and scan on the south edge east of the bank row
set south_ports [ports_in_order {clk rst_n cfg_clk cfg_rst_n cfg_req cfg_write cfg_addr cfg_wdata cfg_ack cfg_rdata \
    scan_en test_mode scan_in scan_out}]
place_edge $south_ports north 0 [expr {$south_row_end + $macro_gap}] $die_width M5

set unplaced {}
foreach port [$block getBTerms] {
    if {[$port getName] ni $placed_ports} { lappend unplaced [$port getName] }
}
if {[llength $unplaced]} { error "ports without an edge: $unplaced" }
puts "pins: [llength $placed_ports] placed"

# scan flops replace plain ones before anything is placed
scan_step swap

save_stage 2_1_floorplan

set block [ord::get_db_block]
set tech [ord::get_db_tech]

# supplies
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# bumps: a 40 um lattice from the box's lower-left corner, VDD where i + j is even
# a bump serves the block only when its whole 16 um pad lies over the L
set bump_pitch 40.0
set pad_size 16.0
set bumps {}
for {set i 0} {$i * $bump_pitch <= $die_width} {incr i} {
    for {set j 0} {$j * $bump_pitch <= $die_height} {incr j} {
        set x [expr {$i * $bump_pitch}]
        set y [expr {$j * $bump_pitch}]
        set half [expr {$pad_size / 2}]
        if {![over_outline [expr {$x - $half}] [expr {$y - $half}] [expr {$x + $half}] [expr {$y + $half}]]} continue
        lappend bumps [list [expr {($i + $j) % 2 ? "VSS" : "VDD"}] $x $y]
    }
}
puts "bumps: [llength $bumps]"

# cell rails and the lower straps
define_pdn_grid -name core -voltage_domains CORE
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513

# M7 stays mostly free for signals
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.456 -pitch 20.0 -offset 5.0

# M8 carries current east and west between the bump columns and out to the west strip; no signal uses it
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 0.4 -pitch 4.0 -offset 1.0

add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's own V6 cut pitch breaks the deck's via spacing
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid core -layers {M7 M8}

# A cost bank draws about 5.7 mA on 8.4 um by 42 um, and on the core's 20 um M7 pitch that current ran
# sideways on M6 to reach M7. Over each bank M5 to M7 are laid at about 2 um for each net.
define_pdn_grid -name banks -voltage_domains CORE -macro -cells fakeram7_256x32 -halo {1.0 1.0 1.0 1.0}
add_pdn_stripe -grid banks -layer M5 -width 0.12 -spacing 0.96 -pitch 2.16 -offset 0.6
add_pdn_stripe -grid banks -layer M6 -width 0.288 -spacing 0.792 -pitch 2.16 -offset 0.513
add_pdn_stripe -grid banks -layer M7 -width 0.544 -spacing 0.48 -pitch 2.048 -offset 0.5
add_pdn_connect -grid banks -layers {M4 M5}
add_pdn_connect -grid banks -layers {M5 M6}
add_pdn_connect -grid banks -layers {M6 M7} -cut_pitch {0.34 0.08}
add_pdn_connect -grid banks -layers {M7 M8}

# the statistics memories spread their current over 84 um and keep the core's straps, which signals cross
define_pdn_grid -name statistics -voltage_domains CORE -macro -cells fakeram_256x128 -halo {1.0 1.0 1.0 1.0}
add_pdn_connect -grid statistics -layers {M4 M5}

pdngen

# M9 straps every 2 um, 1.6 um wide, down each bump column. Each takes the net of the pad that it passes,
# from halfway to the column's pad below to halfway to the one above, so that each of the 25 feed points
# lies on its own net. Straps between the columns left the solver (PSM) reporting the west rails as
# unconnected although every via was in place, so M8 alone carries current between the columns.
set m9 [$tech findLayer M9]
set strap_width 1.6
set strap_pitch 2.0
set column_gap 4.0
proc nm {um} { expr {int(round($um * 1000))} }

proc add_m9 {net_name x bottom top} {
    global block m9 strap_width
    if {$top - $bottom < 1.0} return
    set swire [odb::dbSWire_create [$block findNet $net_name] ROUTED]
    odb::dbSBox_create $swire $m9 [nm [expr {$x - $strap_width / 2}]] [nm $bottom] \
        [nm [expr {$x + $strap_width / 2}]] [nm $top] STRIPE
}

proc strap_top {x} {
    global strap_width core_notch_x core_top core_notch_y
    expr {$x + $strap_width / 2 <= $core_notch_x ? $core_top : $core_notch_y}
}

set first [expr {int(ceil(($core_left + $strap_width / 2) / $strap_pitch))}]
set last [expr {int(floor(($core_right - $strap_width / 2) / $strap_pitch))}]
for {set k $first} {$k <= $last} {incr k} {
    set x [expr {$k * $strap_pitch}]
    set top [strap_top $x]
    set pads {}
    foreach bump $bumps {
        lassign $bump net_name bx by
        if {abs($x - $bx) <= $pad_size / 2} { lappend pads [list $by $net_name] }
    }
    if {[llength $pads] == 0} continue
    set pads [lsort -real -index 0 $pads]
    set low $core_bottom
    for {set index 0} {$index < [llength $pads]} {incr index} {
        lassign [lindex $pads $index] by net_name
        set next [lindex $pads [expr {$index + 1}] 0]
        if {$next eq ""} {
            add_m9 $net_name $x $low $top
        } elseif {$next - $by == $bump_pitch} {
            add_m9 $net_name $x $low [expr {$by + ($bump_pitch - $column_gap) / 2}]
            set low [expr {$next - ($bump_pitch - $column_gap) / 2}]
        } else {
            error "bumps at ($x, $by) and ($x, $next) are not one pitch apart"
        }
    }
}

# pad pins: each pad's straps, over the pad
foreach bump $bumps {
    lassign $bump net_name x y
    set net [$block findNet $net_name]
    set port [$block findBTerm $net_name]
    if {$port eq "NULL"} {
        set port [odb::dbBTerm_create $net $net_name]
        $port setIoType INOUT
        $port setSigType [$net getSigType]
    }
    foreach offset {-8 -4 0 4 8} {
        set center [expr {$x + $offset}]
        set pin [odb::dbBPin_create $port]
        set low [expr {max($core_bottom, $y - 8 - $strap_width / 2)}]
        set high [expr {min([strap_top $center], $y + 8 + $strap_width / 2)}]
        odb::dbBox_create $pin $m9 [nm [expr {$center - $strap_width / 2}]] [nm $low] \
            [nm [expr {$center + $strap_width / 2}]] [nm $high]
        $pin setPlacementStatus FIRM
    }
}

# vias from M9 down to the M8 straps of each net
# pdngen's default V8 arrays break the GDS check, so the cut pitch is set
pdngen -reset
set_voltage_domain -name CORE -power VDD -ground VSS
define_pdn_grid -name top -existing
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114
pdngen

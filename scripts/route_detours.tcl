# nets whose global-route guides reach beyond their pin box
# usage: ODB=build/arno_sda/5_1_grt.odb openroad -exit -no_init scripts/route_detours.tcl
read_db $::env(ODB)
set block [ord::get_db_block]

proc span {values} {
    expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}
}

set rows {}
foreach net [$block getNets] {
    if {[$net getSigType] ni {SIGNAL CLOCK}} continue
    set xs {}
    set ys {}
    foreach term [concat [$net getITerms] [$net getBTerms]] {
        set box [$term getBBox]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
    }
    if {[llength $xs] < 2} continue
    set guide_xs {}
    set guide_ys {}
    foreach guide [$net getGuides] {
        set box [$guide getBox]
        lappend guide_xs [$box xMin] [$box xMax]
        lappend guide_ys [$box yMin] [$box yMax]
    }
    if {![llength $guide_xs]} continue
    set pin_box [expr {([span $xs] + [span $ys]) / 1000.0}]
    set guide_box [expr {([span $guide_xs] + [span $guide_ys]) / 1000.0}]
    lappend rows [list [expr {$guide_box - $pin_box}] $pin_box [llength $xs] [$net getName] \
        [expr {[tcl::mathfunc::min {*}$xs] / 1000.0}] [expr {[tcl::mathfunc::min {*}$ys] / 1000.0}] \
        [expr {[tcl::mathfunc::max {*}$guide_xs] / 1000.0}] [expr {[tcl::mathfunc::max {*}$guide_ys] / 1000.0}]]
}

set rows [lsort -real -decreasing -index 0 $rows]
set count 0
set excess 0.0
foreach row $rows {
    if {[lindex $row 0] <= 10.0} break
    incr count
    set excess [expr {$excess + [lindex $row 0]}]
}
puts [format "detours: %d of %d nets exceed their pin box by over 10 um, %.0f um in all" $count [llength $rows] $excess]
foreach row [lrange $rows 0 19] {
    puts [format "%7.1f um over a pin box of %6.1f um, %3d pins, %s, pins from (%.0f, %.0f), guides to (%.0f, %.0f)" {*}$row]
}

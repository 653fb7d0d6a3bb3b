# A clock gate whose registers spread wide gets a deep tree of its own below it, so its clock pin is reached
# well ahead of those registers and its enable path loses that time. Each gate with more than
# $gate_registers registers is cloned: its registers are split by recursive bisection of their locations,
# and each group gets its own copy of the gate, placed at the group's centre.
set gate_registers 48

proc gate_sinks {net} {
    set sinks {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    return $sinks
}

proc sink_location {iterm} {
    lassign [[$iterm getInst] getLocation] x y
    list $x $y $iterm
}

proc bisect {points groups} {
    if {$groups <= 1 || [llength $points] <= 1} { return [list $points] }
    set xs [lmap point $points { lindex $point 0 }]
    set ys [lmap point $points { lindex $point 1 }]
    set spread_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
    set spread_y [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    set axis [expr {$spread_x >= $spread_y ? 0 : 1}]
    set sorted [lsort -integer -index $axis $points]
    set left_groups [expr {$groups / 2}]
    set split [expr {int(round(double([llength $points]) * $left_groups / $groups))}]
    concat [bisect [lrange $sorted 0 [expr {$split - 1}]] $left_groups] \
        [bisect [lrange $sorted $split end] [expr {$groups - $left_groups}]]
}

proc group_centre {group} {
    set sum_x 0
    set sum_y 0
    foreach point $group {
        incr sum_x [lindex $point 0]
        incr sum_y [lindex $point 1]
    }
    list [expr {$sum_x / [llength $group]}] [expr {$sum_y / [llength $group]}]
}

proc place_near {inst x y} {
    $inst setLocation $x [expr {$y - $y % 270}]
    $inst setPlacementStatus PLACED
}

set block [ord::get_db_block]
set gates {}
foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} { lappend gates $inst }
}

set cloned 0
set clones 0
foreach gate $gates {
    set output [$gate findITerm GCLK]
    set net [$output getNet]
    if {$net eq "NULL"} continue
    set points [lmap iterm [gate_sinks $net] { sink_location $iterm }]
    set count [llength $points]
    set groups [expr {($count + $gate_registers - 1) / $gate_registers}]
    set parts [bisect $points $groups]

    place_near $gate {*}[group_centre [lindex $parts 0]]
    if {$groups <= 1} continue
    incr cloned
    for {set index 1} {$index < [llength $parts]} {incr index} {
        set group [lindex $parts $index]
        set name "[$gate getName]_clone$index"
        set clone [odb::dbInst_create $block [$gate getMaster] $name]
        foreach iterm [$gate getITerms] {
            set pin_net [$iterm getNet]
            if {$pin_net eq "NULL" || [$iterm isOutputSignal]} continue
            [$clone findITerm [[$iterm getMTerm] getName]] connect $pin_net
        }
        set clone_net [odb::dbNet_create $block "${name}_gclk"]
        [$clone findITerm GCLK] connect $clone_net
        foreach point $group {
            set iterm [lindex $point 2]
            $iterm disconnect
            $iterm connect $clone_net
        }
        place_near $clone {*}[group_centre $group]
        incr clones
    }
}
puts "clock gates: $cloned of [llength $gates] cloned into $clones more, at most $gate_registers registers each"

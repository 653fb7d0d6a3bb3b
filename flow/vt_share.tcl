# SLVT may make up at most 28% of the standard cells; taps, end caps and fill do not count

proc vt_counts {} {
    set slvt 0
    set cells 0
    foreach inst [[ord::get_db_block] getInsts] {
        set master [$inst getMaster]
        if {[$master isBlock] || [$master getType] ne "CORE"} continue
        incr cells
        if {[string match *_ASAP7_75t_SL [$master getName]]} { incr slvt }
    }
    list $slvt $cells
}

proc vt_share {} {
    lassign [vt_counts] slvt cells
    expr {$cells ? double($slvt) / $cells : 0.0}
}

# swap the SLVT cells with the most slack to their LVT twins until the share is at most target
proc cap_slvt_share {target} {
    lassign [vt_counts] slvt cells
    set excess [expr {$slvt - int(floor($target * $cells))}]
    if {$excess <= 0} { return 0 }

    set ranked {}
    foreach inst [[ord::get_db_block] getInsts] {
        set name [[$inst getMaster] getName]
        if {![string match *_ASAP7_75t_SL $name]} continue
        set slack 1e9
        foreach iterm [$inst getITerms] {
            if {![$iterm isOutputSignal]} continue
            set pin_slack [get_property [sta::find_pin [$iterm getName]] slack_max]
            if {$pin_slack ne "" && $pin_slack < $slack} { set slack $pin_slack }
        }
        lappend ranked [list $slack $inst [string range $name 0 end-1]]
    }

    set swapped 0
    foreach entry [lrange [lsort -real -decreasing -index 0 $ranked] 0 [expr {$excess - 1}]] {
        lassign $entry slack inst lvt_cell
        $inst swapMaster [[ord::get_db] findMaster $lvt_cell]
        incr swapped
    }
    return $swapped
}

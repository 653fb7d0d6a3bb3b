# global_connect skips instances marked dont_touch (the SRAM clock buffers), and odb refuses to connect them,
# so each is released for its supply pins and marked again
proc connect_supplies {} {
    global_connect
    set block [ord::get_db_block]
    set joined 0
    foreach inst [$block getInsts] {
        if {![$inst isDoNotTouch]} continue
        foreach iterm [$inst getITerms] {
            set type [$iterm getSigType]
            if {$type ni {POWER GROUND} || [$iterm getNet] ne "NULL"} continue
            $inst setDoNotTouch 0
            $iterm connect [$block findNet [expr {$type eq "POWER" ? "VDD" : "VSS"}]]
            $inst setDoNotTouch 1
            incr joined
        }
    }
    puts "supplies: $joined pins of dont_touch instances joined by hand"
}

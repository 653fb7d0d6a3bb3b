source flow/kit.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
file mkdir $build/spef

# abstract
# The abstract obstructs each of M1 to M9 over the whole L, so that a top router treats the block's area as taken
# on every layer and needs no blockages of its own there. Around each pin, on the pin's layer, a window 0.1 um
# wider than the pin on every side is left out of that cover, and within the window the block's drawn shapes are
# obstructions instead, as write_abstract_lef gives them with a bloat factor of 0. The top reaches a signal pin on
# its own layer from outside the outline. write_abstract_lef alone obstructs implant, well and base layers too and
# fills the notch on every layer; its drawn shapes of the whole block came to 3.8 million rectangles (162 MB).
file mkdir $build/work
write_abstract_lef -bloat_factor 0 $build/work/arno_sda_tool.lef

# the die box less the outline, as rectangles in database units
set dbu [$block getDefUnits]
set die [$block getDieArea]
set points [[$block getDieAreaPolygon] getPoints]
set edges {}
set ys {}
for {set index 0} {$index < [$points size]} {incr index} {
    set from [$points get $index]
    set to [$points get [expr {($index + 1) % [$points size]}]]
    lappend ys [$from getY]
    if {[$from getX] == [$to getX]} {
        lappend edges [list [$from getX] [expr {min([$from getY], [$to getY])}] [expr {max([$from getY], [$to getY])}]]
    }
}
set ys [lsort -integer -unique $ys]
set notches {}
foreach bottom [lrange $ys 0 end-1] top [lrange $ys 1 end] {
    set crossings {}
    foreach edge $edges {
        lassign $edge x low high
        if {$low <= $bottom && $top <= $high} { lappend crossings $x }
    }
    foreach {left right} [concat [$die xMin] [lsort -integer $crossings] [$die xMax]] {
        if {$left < $right} { lappend notches [list $left $bottom $right $top] }
    }
}

# the parts of a rectangle outside every hole
proc outline_parts {rect holes} {
    set parts [list $rect]
    foreach hole $holes {
        lassign $hole a1 b1 a2 b2
        set kept {}
        foreach part $parts {
            lassign $part x1 y1 x2 y2
            if {$x2 <= $a1 || $a2 <= $x1 || $y2 <= $b1 || $b2 <= $y1} {
                lappend kept $part
                continue
            }
            if {$y1 < $b1} { lappend kept [list $x1 $y1 $x2 $b1] }
            if {$b2 < $y2} { lappend kept [list $x1 $b2 $x2 $y2] }
            if {$x1 < $a1} { lappend kept [list $x1 [expr {max($y1, $b1)}] $a1 [expr {min($y2, $b2)}]] }
            if {$a2 < $x2} { lappend kept [list $a2 [expr {max($y1, $b1)}] $x2 [expr {min($y2, $b2)}]] }
        }
        set parts $kept
    }
    return $parts
}

set outline [outline_parts [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $notches]
set top_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# pin windows of each layer, inside the outline, and a 5 um bin index of them
set margin [expr {round(0.1 * $dbu)}]
set bin [expr {5 * $dbu}]
set windows [dict create]
set bins [dict create]
foreach bterm [$block getBTerms] {
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            set layer [[$box getTechLayer] getName]
            set grown [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
                [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
            foreach part $outline {
                lassign $part x1 y1 x2 y2
                lassign $grown a1 b1 a2 b2
                set window [list [expr {max($x1, $a1)}] [expr {max($y1, $b1)}] [expr {min($x2, $a2)}] [expr {min($y2, $b2)}]]
                lassign $window a1 b1 a2 b2
                if {$a1 >= $a2 || $b1 >= $b2} continue
                dict lappend windows $layer $window
                for {set i [expr {$a1 / $bin}]} {$i <= $a2 / $bin} {incr i} {
                    for {set j [expr {$b1 / $bin}]} {$j <= $b2 / $bin} {incr j} {
                        dict lappend bins $layer,$i,$j $window
                    }
                }
            }
        }
    }
}

# the drawn obstructions of the tool's abstract that fall in a window, clipped to it
proc window_shapes {layer rect} {
    global bins bin
    lassign $rect x1 y1 x2 y2
    set found {}
    for {set i [expr {$x1 / $bin}]} {$i <= $x2 / $bin} {incr i} {
        for {set j [expr {$y1 / $bin}]} {$j <= $y2 / $bin} {incr j} {
            if {![dict exists $bins $layer,$i,$j]} continue
            foreach window [dict get $bins $layer,$i,$j] {
                lassign $window a1 b1 a2 b2
                set clipped [list [expr {max($x1, $a1)}] [expr {max($y1, $b1)}] [expr {min($x2, $a2)}] [expr {min($y2, $b2)}]]
                lassign $clipped c1 d1 c2 d2
                if {$c1 < $c2 && $d1 < $d2} { lappend found $clipped }
            }
        }
    }
    return [lsort -unique $found]
}

set source [open $build/work/arno_sda_tool.lef]
set lef [open $build/arno_sda.lef w]
set obstructions 0
set layer ""
set drawn [dict create]
set read 0
while {[gets $source line] >= 0} {
    if {$line eq "  OBS"} {
        set obstructions 1
        continue
    }
    if {$obstructions && $line eq "  END"} {
        set obstructions 0
        puts $lef "  OBS"
        set written 0
        foreach layer $top_layers {
            set holes [expr {[dict exists $windows $layer] ? [dict get $windows $layer] : {}}]
            set rects {}
            foreach part $outline { lappend rects {*}[outline_parts $part $holes] }
            if {[dict exists $drawn $layer]} { lappend rects {*}[lsort -unique [dict get $drawn $layer]] }
            puts $lef "    LAYER $layer ;"
            foreach rect $rects {
                puts $lef "      RECT  [lmap value $rect {expr {$value / double($dbu)}}] ;"
            }
            incr written [llength $rects]
            puts "views: abstract $layer: [llength $rects] obstruction rectangles, [llength $holes] pin windows"
        }
        puts $lef $line
        continue
    }
    if {$obstructions && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} continue
    if {$obstructions && [regexp {^\s+RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> x1 y1 x2 y2]} {
        incr read
        if {$layer in $top_layers && [dict exists $windows $layer]} {
            set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
            foreach clipped [window_shapes $layer $rect] { dict lappend drawn $layer $clipped }
        }
        continue
    }
    if {$obstructions} { error "views: unexpected obstruction line: $line" }
    puts $lef $line
}
close $source
close $lef
puts "views: abstract obstructions in $written rectangles from $read drawn ones, outline of [llength $outline] rectangles"

# netlists
# fill and tap cells have supply pins only: the timing netlist leaves them out, the LVS netlist keeps them
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
        if {[$master getType] in {CORE_SPACER CORE_WELLTAP}} { lappend physical_only [$master getName] }
    }
}
write_verilog -remove_cells $physical_only $build/arno_sda.v
write_verilog -include_pwr_gnd $build/arno_sda_lvs.v

# extraction
# The tech LEF gives the cuts no resistance, so the vias would extract as shorts. Each cut takes the value that
# the platform's setRC.tcl gives the router's estimate (kOhm there, ohm here). V9 has no value there and carries
# supply only, which is not extracted.
set rc_file [open $platform/setRC.tcl]
foreach line [split [read $rc_file] \n] {
    if {[regexp {^set_layer_rc -via (V\d) -resistance (\S+)} $line -> layer kohms]} {
        [[ord::get_db_tech] findLayer $layer] setResistance [expr {$kohms * 1000.0}]
        puts "views: $layer cut resistance [expr {$kohms * 1000.0}] ohm"
    }
}
close $rc_file

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules

# the rules hold one process corner, so the three files carry the same RC and the corners differ in their Liberty only
foreach corner {SS TT FF} {
    write_spef $build/spef/$corner.spef
}

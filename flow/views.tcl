source flow/kit.tcl
read_db $::env(VIEWS_DB)
set block [ord::get_db_block]
file mkdir $build/spef

# abstract
# write_abstract_lef obstructs every layer that a cell draws on, implant, well and base layers included, and fills
# the outline's notch on every layer. The top routes on M1 to M9 and reaches the pins on the notch edges from the
# notch, so the obstructions keep those layers only, cut back to the outline.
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

proc outline_parts {rect notches} {
    set parts [list $rect]
    foreach notch $notches {
        lassign $notch a1 b1 a2 b2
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

set top_layers {M1 V1 M2 V2 M3 V3 M4 V4 M5 V5 M6 V6 M7 V7 M8 V8 M9}
set source [open $build/work/arno_sda_tool.lef]
set lef [open $build/arno_sda.lef w]
set obstructions 0
set keep 1
set written 0
set dropped {}
while {[gets $source line] >= 0} {
    if {$line eq "  OBS"} {
        set obstructions 1
    } elseif {$obstructions && $line eq "  END"} {
        set obstructions 0
        set keep 1
    } elseif {$obstructions && [regexp {^\s+LAYER (\S+) ;$} $line -> layer]} {
        # a layer is written with its first rectangle, as the notch may have been its only one
        set keep [expr {$layer in $top_layers}]
        if {!$keep} { lappend dropped $layer }
        set header $line
        continue
    } elseif {$obstructions && $keep && [regexp {^(\s+)RECT\s+(\S+) (\S+) (\S+) (\S+) ;$} $line -> indent x1 y1 x2 y2]} {
        set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        set parts [outline_parts $rect $notches]
        if {$parts eq [list $rect]} {
            set lines [list $line]
        } else {
            set lines [lmap part $parts {string cat $indent "RECT  " [lmap value $part {expr {$value / double($dbu)}}] " ;"}]
        }
        if {$lines ne {} && $header ne ""} {
            puts $lef $header
            set header ""
        }
        foreach line $lines { puts $lef $line }
        incr written [llength $lines]
        continue
    } elseif {$obstructions && $keep} {
        error "views: unexpected obstruction line: $line"
    }
    if {$keep} { puts $lef $line }
}
close $source
close $lef
puts "views: abstract obstructions in $written rectangles, cut back to an outline of [llength $notches] notch rectangles; left out: $dropped"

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

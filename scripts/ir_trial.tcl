# static drop of the grid in flow/grid.tcl, laid again on a routed database
# ODB=... POWER=instances.tsv NET=VDD|VSS OUT=dir openroad -exit -no_init scripts/ir_trial.tcl
source flow/kit.tcl
source flow/outline.tcl
read_db $::env(ODB)
set block [ord::get_db_block]
set tech [ord::get_db_tech]

# signal wires and the old grid go; only the supplies matter here. KEEP_GRID=1 measures the grid as built.
set keep_grid [expr {[info exists ::env(KEEP_GRID)] && $::env(KEEP_GRID)}]
foreach net [$block getNets] {
    if {$keep_grid} break
    if {[$net getSigType] in {POWER GROUND}} {
        foreach swire [$net getSWires] { odb::dbSWire_destroy $swire }
        foreach port [$net getBTerms] { foreach pin [$port getBPins] { odb::dbBPin_destroy $pin } }
    } elseif {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
    }
}
if {!$keep_grid} { source [expr {[info exists ::env(GRID)] ? $::env(GRID) : "flow/grid.tcl"}] }

proc nm {um} { expr {int(round($um * 1000))} }

# instance power from a table of instance and watts
set watts [dict create]
set stream [open $::env(POWER)]
gets $stream header
set column [lsearch -exact [split $header "\t"] total_w]
if {$column < 0} { error "no total_w column in $::env(POWER)" }
while {[gets $stream line] >= 0} {
    set fields [split $line "\t"]
    dict set watts [lindex $fields 0] [lindex $fields $column]
}
close $stream
# the sign-off limits add a fixed power to each SRAM's Liberty power
set fixed [dict create]
set stream [open signoff/arno_sda.limits.toml]
while {[gets $stream line] >= 0} {
    if {[regexp {^macro_mw\.(\S+)\s*=\s*([0-9.eE+-]+)} $line -> master milliwatts]} { dict set fixed $master [expr {$milliwatts * 1e-3}] }
}
close $stream
set matched 0
set total 0.0
foreach inst [$block getInsts] {
    set name [string map {\\ {}} [$inst getName]]
    if {[dict exists $watts $name]} {
        set power [dict get $watts $name]
        set master [[$inst getMaster] getName]
        if {[dict exists $fixed $master]} { set power [expr {$power + [dict get $fixed $master]}] }
        psm::set_inst_power $inst [sta::cmd_scene] $power
        set total [expr {$total + $power}]
        incr matched
    }
}
puts [format "power: %d of %d instances, %.2f mW" $matched [dict size $watts] [expr {$total * 1e3}]]

# feed points: 1.6 um squares on M9, as the sign-off limits list them
set net [$block findNet $::env(NET)]
set_pdnsim_net_voltage -net VDD -voltage 0.7
set_pdnsim_net_voltage -net VSS -voltage 0
set wire [odb::dbSWire_create $net ROUTED]
foreach port [$net getBTerms] { foreach pin [$port getBPins] {
    foreach box [$pin getBoxes] {
        odb::dbSBox_create $wire [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] STRIPE
    }
    odb::dbBPin_destroy $pin
} }
set port [lindex [$net getBTerms] 0]
set pin [odb::dbBPin_create $port]
set points 0
set stream [open $::env(FEEDS)]
while {[gets $stream line] >= 0} {
    lassign $line name layer x y
    if {$name ne $::env(NET)} continue
    odb::dbBox_create $pin [$tech findLayer $layer] [nm [expr {$x - 0.8}]] [nm [expr {$y - 0.8}]] [nm [expr {$x + 0.8}]] [nm [expr {$y + 0.8}]]
    incr points
}
close $stream
$pin setPlacementStatus FIRM
puts "feed points: $points on $::env(NET)"
if {$points == 0} { error "no feed points for $::env(NET)" }

# sheet and cut resistances in ohms: the platform's per-length values times each layer's minimum width;
# M8 and M9 get M7's sheet resistance, since the platform gives them none
set stream [open $platform/setRC.tcl]
while {[gets $stream line] >= 0} {
    if {[regexp {set_layer_rc -layer (M[0-9]) -resistance (\S+)} $line -> name per_um]} {
        set layer [$tech findLayer $name]
        $layer setResistance [expr {$per_um * [$layer getWidth]}]
    } elseif {[regexp {set_layer_rc -via (V[0-9]) -resistance (\S+)} $line -> name ohms]} {
        [$tech findLayer $name] setResistance [expr {$ohms * 1000}]
    }
}
close $stream
foreach name {M8 M9} { [$tech findLayer $name] setResistance [[$tech findLayer M7] getResistance] }
foreach name {M1 M5 M7 M9 V1 V4 V8} { puts [format "resistance %s %.3f" $name [[$tech findLayer $name] getResistance]] }
file mkdir $::env(OUT)
analyze_power_grid -net $::env(NET) -voltage_file $::env(OUT)/$::env(NET).voltage.csv

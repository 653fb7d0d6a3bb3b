source flow/kit.tcl
set corner $::env(VIEWS_CORNER)
read_libraries [list [dict get {SS slow TT typical FF fast} $corner]]
read_db $::env(VIEWS_DB)
read_spef $build/spef/$corner.spef

# write_timing_model counts a port's driving cell into its arcs, the clock port's too (about 25 ps), so the
# model is made without them and the top adds its own drivers
set sdc [open $build/sdc/func_$corner.sdc]
set model_sdc [open $build/work/func_${corner}_model.sdc w]
foreach line [split [read $sdc] \n] {
    if {![string match "set_driving_cell *" $line]} { puts $model_sdc $line }
}
close $sdc
close $model_sdc
read_sdc $build/work/func_${corner}_model.sdc

# model as written by the tool
set tool_model $build/work/arno_sda_${corner}_tool.lib
write_timing_model -library_name arno_sda_$corner -cell_name arno_sda $tool_model

# clock-to-output tables
# The tool's output tables hold the arrival at the port without external load plus the driver's table delay at
# each load. That leaves out the driver-to-port wire resistance times the external load, so the model is fast
# by up to 2.0 ps at 5.76 fF at SS on route-4, and its index counts the internal net as the pin's own capacitance.
# Each output table is replaced by the block's own arrival and slew at the port with the index value as its
# external load, and the pin capacitance is set to 0 so that the top indexes the table by its own load.
set model_file [open $tool_model]
set model [split [string trimright [read $model_file] \n] \n]
close $model_file
regexp {index_1\("([^"]+)"\)} [join $model \n] -> index
set loads [split [string map {" " ""} $index] ,]

# the model carries no OCV derate
unset_timing_derate
set outputs {}
foreach port [get_ports * -filter "direction == output"] {
    if {[get_full_name $port] ni {VDD VSS}} { lappend outputs $port }
}

# After a set_load the timer keeps the output nets' delays of its last update (on route-4, taking orig_ready from
# 5.76 fF to 0 changed nothing), so each load point reads the SPEF again and updates from scratch
set measured [dict create]
foreach load $loads {
    set_load -pin_load $load $outputs
    read_spef $build/spef/$corner.spef
    foreach port $outputs {
        set name [get_full_name $port]
        foreach edge {rise fall} {
            sta::redirect_string_begin
            report_checks -${edge}_to $port -path_delay max -format full -fields slew -digits 5 -no_line_splits
            set report [sta::redirect_string_end]
            foreach line [split $report \n] {
                set words [regexp -all -inline {\S+} $line]
                if {[lrange $words end-1 end] eq [list $name (out)] && [llength $words] == 6} {
                    dict lappend measured $name,$edge,delay [lindex $words 2]
                    dict lappend measured $name,$edge,slew [lindex $words 0]
                }
            }
        }
    }
    puts "views: $corner clock-to-output at $load fF"
}

set result [open $build/work/arno_sda_$corner.lib w]
set pin ""
set replaced 0
foreach line $model {
    if {[regexp {^\s*bus\(} $line]} {
        set pin ""
    }
    if {[regexp {^\s*pin\("(.+)"\) \{$} $line -> pin]} {
        puts $result $line
        continue
    }
    if {[regexp {^(\s*)capacitance : } $line -> indent] && [dict exists $measured $pin,rise,delay]} {
        puts $result "${indent}capacitance : 0.0000;"
        continue
    }
    if {[regexp {^\s*(cell|rise|fall)_(rise|fall|transition)\(} $line -> first second]} {
        set table [expr {$first eq "cell" ? "$second,delay" : "$first,slew"}]
        puts $result $line
        continue
    }
    if {[regexp {^(\s*)values\(} $line -> indent] && [dict exists $measured $pin,rise,delay]} {
        set new [dict get $measured $pin,$table]
        if {[llength $new] != [llength $loads]} {
            error "views: $pin $table measured at [llength $new] of [llength $loads] loads"
        }
        puts $result "${indent}values(\"[join [lmap value $new {format %.5f $value}] ,]\");"
        incr replaced
        continue
    }
    puts $result $line
}
close $result
if {$replaced != 4 * [llength [dict keys $measured *,rise,delay]]} {
    error "views: $replaced output tables replaced for [llength [dict keys $measured *,rise,delay]] measured outputs"
}
puts "views: $corner $replaced output tables from [llength $loads] load points"

file mkdir $build/lib
file rename -force $build/work/arno_sda_$corner.lib $build/lib/arno_sda_$corner.lib

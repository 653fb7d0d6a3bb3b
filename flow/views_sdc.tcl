source flow/kit.tcl
set corner $::env(VIEWS_CORNER)
set mode $::env(VIEWS_MODE)
read_libraries [list [dict get {SS slow TT typical FF fast} $corner]]
read_db $::env(VIEWS_DB)
read_spef $build/spef/$corner.spef

set ::clock_tree_built 1
read_sdc constraints/$mode.sdc
file mkdir $build/sdc $build/reports $build/work
write_sdc -no_timestamp $build/work/${mode}_$corner.sdc

# clock insertion at the register pins, each pin midway between its early and late arrival
set report [open $build/reports/clock_${mode}_$corner.txt w]
puts $report "clock\tregisters\tmean_ps\tmin_ps\tmax_ps\treference_pin\tearly_ps\tlate_ps"
foreach {clock edge} {clk clk_edge cfg_clk cfg_edge} {
    lassign [::clock_arrival::measure $clock] name pins means
    set times {}
    dict for {pin corners} $pins { lappend times [expr {[lindex $corners 1] * 1e12}] }
    set reference [lindex [set $edge] 3]
    puts $report [format "%s\t%d\t%.2f\t%.2f\t%.2f\t%s\t%.2f\t%.2f" $clock [llength $times] \
        [expr {[lindex $means 1] * 1e12}] [tcl::mathfunc::min {*}$times] [tcl::mathfunc::max {*}$times] \
        [get_full_name $reference] [get_property $reference arrival_min_rise] [get_property $reference arrival_max_rise]]
}
close $report

# port budgets as numbers
# A delay with a reference pin counts from that register's clock arrival, the late one for -max and the early one
# for -min. The top cannot source the arrival procedures, so each delay is moved onto the clock port's edge:
# an input delay grows by the arrival, an output delay shrinks by it.
set raw [open $build/work/${mode}_$corner.sdc]
set sdc [open $build/sdc/${mode}_$corner.sdc w]
puts $sdc "# written by flow/views_sdc.tcl from constraints/$mode.sdc with the $corner clock tree of this layout; the reasons"
puts $sdc "# for the exceptions are given in constraints/$mode.sdc"
set moved 0
foreach line [split [read $raw] \n] {
    if {[string match "#*" $line] || $line eq ""} continue
    if {![string match "*-reference_pin*" $line]} {
        puts $sdc $line
        continue
    }
    if {![regexp {^set_(input|output)_delay (\S+) (-clock \[get_clocks \{\S+\}\])( -min| -max)? -add_delay -reference_pin \[get_pins \{([^\}]+)\}\] (\[get_ports \{[^\}]+\}\])$} \
            $line -> direction delay clock side pin ports]} {
        error "views: unexpected reference-pin delay: $line"
    }
    set sides [expr {$side eq "" ? {min max} : [string trim $side " -"]}]
    foreach side $sides {
        set arrival [get_property [get_pins $pin] arrival_${side}_rise]
        set value [expr {$direction eq "input" ? $delay + $arrival : $delay - $arrival}]
        puts $sdc [format "set_%s_delay %.3f %s -%s -add_delay %s" $direction $value $clock $side $ports]
    }
    incr moved
}
close $raw
close $sdc
puts "views: $mode $corner, $moved port delays moved off their reference pins"

# tclsh flow/check_place.tcl LOG REPORTS
# fails on a constraint that matched nothing, an unconstrained endpoint, an illegal macro or an unconnected supply

lassign $argv log_file reports
set failures {}

proc fail {message} {
    lappend ::failures $message
}

proc read_lines {path} {
    if {![file exists $path]} {
        fail "missing $path"
        return {}
    }
    set channel [open $path]
    set lines [split [string trimright [read $channel] \n] \n]
    close $channel
    return $lines
}

# constraints that matched nothing: any warning while the SDC was read
set inside 0
set sections 0
foreach line [read_lines $log_file] {
    if {[string match "sdc read: begin *" $line]} {
        set inside 1
        incr sections
    } elseif {$line eq "sdc read: end"} {
        set inside 0
    } elseif {$inside && [regexp {\[(WARNING|ERROR) } $line]} {
        fail "sdc: $line"
    }
}
if {$inside || $sections != 1} { fail "the log holds $sections complete SDC reads, expected 1" }

# unconstrained endpoints, ports without delays, unclocked registers, loops
foreach line [read_lines $reports/3_check_setup.rpt] {
    if {$line ne ""} { fail "check_setup: $line" }
}

# summary written by the placement stage
set expected_macros 10
set seen {}
set macro_lines 0
foreach line [read_lines $reports/3_summary.rpt] {
    if {[regexp {^(wns_ps|tns_ps) (-?[0-9.]+)$} $line -> key value]} {
        dict set seen $key $value
    } elseif {[regexp {^(slvt_cells|std_cells|macros|unconnected_supply_pins) ([0-9]+)$} $line -> key value]} {
        dict set seen $key $value
    } elseif {[regexp {^macro (\S+) (legal|illegal) ?(.*)$} $line -> name verdict reason]} {
        incr macro_lines
        if {$verdict eq "illegal"} { fail "macro $name: $reason" }
    } elseif {[regexp {^grid (\S+) (connected|open)$} $line -> net state]} {
        dict set seen grid_$net $state
    } else {
        fail "unparsed summary line: $line"
    }
}
foreach key {wns_ps tns_ps slvt_cells std_cells macros unconnected_supply_pins grid_VDD grid_VSS} {
    if {![dict exists $seen $key]} { fail "summary lacks $key" }
}
if {![llength $failures]} {
    if {[dict get $seen macros] != $expected_macros || $macro_lines != $expected_macros} {
        fail "expected $expected_macros macros, found [dict get $seen macros] ($macro_lines listed)"
    }
    if {[dict get $seen unconnected_supply_pins] > 0} {
        fail "[dict get $seen unconnected_supply_pins] supply pins without a net"
    }
    foreach net {VDD VSS} {
        if {[dict get $seen grid_$net] ne "connected"} { fail "grid $net is open" }
    }
    set share [expr {double([dict get $seen slvt_cells]) / max(1, [dict get $seen std_cells])}]
    if {$share > 0.28} { fail [format "SLVT share %.1f%% over 28%%" [expr {100 * $share}]] }
    puts [format "placed: WNS %s ps, TNS %s ps, SLVT %.1f%%" [dict get $seen wns_ps] [dict get $seen tns_ps] [expr {100 * $share}]]
}

if {[llength $failures]} {
    foreach failure $failures { puts "FAIL $failure" }
    exit 1
}
puts "placement checks passed"

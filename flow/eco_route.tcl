# detailed route of the database that the repairs changed (flow/eco_repair.tcl), in a session with no timer or
# parasitics loaded, so that the router has the machine's memory
source flow/kit.tcl
source flow/supplies.tcl
read_db $build/5_4_eco_repair.odb
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

# Where the repairs were not needed (flow/eco_repair.tcl), every signal net of two pins or more keeps its wire
# from the first route and the database passes on as it is.
set unwired 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} { incr unwired }
}
if {$unwired == 0} {
    puts "route: every signal net keeps its wire, nothing to route"
    check_antennas -report_file $reports/5_5_antennas.rpt
    connect_supplies
    save_stage 5_5_eco_route
    return
}
puts "route: $unwired signal nets without a wire"

# Started from a saved database whose nets keep their wires, the router works with the memory and nearly the
# time of a full route, and on route-5 it stopped twice in its third iteration on pins with no access point
# (DRT-1231, 1 and then 4 pins of nets that the edits did not touch), 45 min into each attempt (runs/closure.rst).
# Every signal wire is therefore removed and the nets are routed again along their guides, as a full route; the
# retry on DRT-1231 stays, at most three attempts.
proc unroute {nets} {
    set destroyed 0
    foreach net $nets {
        set wire [$net getWire]
        if {$wire eq "NULL"} continue
        odb::dbWire_destroy $wire
        incr destroyed
    }
    return $destroyed
}

# the nets named on the router's DRT-1231 lines, read back from that attempt's log
proc named_nets {text} {
    set block [ord::get_db_block]
    set nets {}
    foreach line [split $text \n] {
        if {![string match {*DRT-1231*} $line]} continue
        foreach token [regexp -all -inline {[^\s(),:]+} $line] {
            set net [$block findNet $token]
            if {$net eq "NULL"} {
                set iterm [$block findITerm $token]
                if {$iterm ne "NULL"} { set net [$iterm getNet] }
            }
            if {$net ne "NULL"} { lappend nets $net }
        }
    }
    lsort -unique $nets
}

# a net without a guide keeps its wire, since the router routes only along guides
set signal_nets {}
set unguided 0
foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} continue
    if {[llength [$net getGuides]] == 0} {
        incr unguided
        continue
    }
    lappend signal_nets $net
}
set removed [unroute $signal_nets]
puts "route: $unguided routed nets without a guide keep their wires"
puts "route: $removed signal wires removed, guides kept"

for {set attempt 1} {1} {incr attempt} {
    set failed [catch {
        tee -file $build/logs/5_5_attempt_$attempt.log [list detailed_route \
            -output_drc $reports/5_5_eco_route_drc.rpt \
            -output_maze $build/5_5_maze.log \
            -droute_end_iter 20 \
            -or_seed 42 \
            -drc_report_iter_step 10 \
            -verbose 1]
    } message]
    if {!$failed} break
    set nets [named_nets [exec cat $build/logs/5_5_attempt_$attempt.log]]
    if {![string match *DRT-1231* $message] || $attempt == 3 || ![llength $nets]} { error $message }
    puts "route: attempt $attempt stopped on DRT-1231, [unroute $nets] more wires removed"
}
set violations [drt::detailed_route_num_drvs]
if {$violations > 0} { error "$violations router violations left after the repairs' route, see $reports/5_5_eco_route_drc.rpt" }

check_antennas -report_file $reports/5_5_antennas.rpt
connect_supplies
save_stage 5_5_eco_route

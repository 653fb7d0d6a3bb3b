# global route of the clock tree's database, then the clock network's slew repairs and balance on the routed estimates,
# as after detailed route: drivers sized up, long trunk wires cut, register clock pins over the limit buffered
# (flow/repairs.tcl). After these edits the resizer stops with EST-0104 (inconsistent parasitics state) for the
# rest of the session, so the repairs that follow run in the global-route stage, on a route of their own.
# Last, the ungated register tree's root is hung again on the delay chain where its registers' mean latency
# best matches that of the gated registers (balance_register_tree below).
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
source flow/supplies.tcl
source flow/repairs.tcl
# The tree builder puts the ungated registers on a tree of their own (root clkbuf_regs_0_CLOCK) behind a chain of
# delay buffers (delaybuf_N_CLOCK), which it sizes on placement estimates to match the clock gates and gated
# subtrees of the other branch. On route-8 the chain came out long: on the first global route's estimates the
# ungated registers' mean latency at SS stood 44.8 ps above that of the gated ones, and at sign-off (SS
# extraction) 43.7 ps above over all 737 of them, which put the ungated registers at the ports up to 72.8 ps
# from the port registers' mean against a limit of 47.15 ps (runs/release.rst). The chain is not rebuilt: the
# root's input moves to the chain net, at or above its present one, straight or through a buffer, where the
# registers at the ports stand nearest their mean at SS on the stage's estimates. The SRAM clock drivers that
# hang on the chain stay where they are. Every register clock pin is read through buffers, inverters and clock
# gates from the clock's port.
proc clock_register_pins {net} {
    set pins {}
    set nets [list $net]
    while {[llength $nets]} {
        set nets [lassign $nets net]
        if {$net eq "NULL"} continue
        foreach iterm [$net getITerms] {
            if {![$iterm isInputSignal]} continue
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            set mterm [[$iterm getMTerm] getName]
            if {[regexp {^(BUF|INV)} $master]} {
                lappend nets [[$inst findITerm Y] getNet]
            } elseif {[string match ICG* $master] && $mterm eq "CLK"} {
                lappend nets [[$inst findITerm GCLK] getNet]
            } elseif {[regexp {^(DFF|SDF)} $master] && $mterm eq "CLK"} {
                lappend pins [sta::find_pin [$iterm getName]]
            }
        }
    }
    return $pins
}
# the clock pins of the registers on port paths: endpoints of paths from the data inputs, startpoints of paths
# to the outputs (the scan, test and reset inputs left out), among the given pins
proc port_register_pins {pins} {
    set names {}
    foreach pin $pins { dict set names [get_full_name $pin] $pin }
    set inputs {}
    foreach port [all_inputs -no_clocks] {
        if {![regexp {^(scan_|test_mode|rst_n|cfg_rst_n)} [get_name $port]]} { lappend inputs $port }
    }
    set found {}
    foreach path [find_timing_paths -from $inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
        set pin [get_property $path endpoint]
        if {[$pin instance] ne "NULL"} { dict set found [get_full_name [$pin instance]]/CLK 1 }
    }
    foreach path [find_timing_paths -to [all_outputs] -path_delay max -group_path_count 100000 -endpoint_path_count 100000] {
        set pin [get_property $path startpoint]
        if {[$pin instance] ne "NULL"} { dict set found [get_full_name [$pin instance]]/CLK 1 }
    }
    set port_pins {}
    foreach name [dict keys $found] {
        if {[dict exists $names $name]} { lappend port_pins [dict get $names $name] }
    }
    return $port_pins
}
# the largest distance of a latency from the mean
proc port_spread {pins} {
    set all [lmap pin $pins { get_property $pin arrival_max_rise }]
    set mean [expr {[tcl::mathop::+ {*}$all] / double([llength $all])}]
    set worst 0.0
    foreach t $all { set worst [expr {max($worst, abs($t - $mean))}] }
    return $worst
}
# the root's input on the chain net, straight or through a buffer of its own; returns the buffer or ""
proc hang_root {root net via} {
    set block [ord::get_db_block]
    set input [$root findITerm A]
    $input disconnect
    if {!$via} {
        $input connect $net
        return ""
    }
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L] grt_balbuf]
    set buffered [odb::dbNet_create $block grt_balnet]
    $buffered setSigType CLOCK
    [$buffer findITerm A] connect $net
    [$buffer findITerm Y] connect $buffered
    $input connect $buffered
    lassign [$root getLocation] x y
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    return $buffer
}
proc unhang_root {root net buffer} {
    set input [$root findITerm A]
    $input disconnect
    if {$buffer ne ""} {
        set buffered [[$buffer findITerm Y] getNet]
        odb::dbInst_destroy $buffer
        odb::dbNet_destroy $buffered
    }
    $input connect $net
}
proc try_root {root net via pins} {
    global_route -start_incremental
    set buffer [hang_root $root $net $via]
    if {$via} { detailed_placement }
    global_route -end_incremental
    estimate_parasitics -global_routing
    list [port_spread $pins] $buffer
}
# Each tap tried in turn: the present net, and the two chain nets above it, straight and through a buffer of
# its own (a BUFx12f beside the root, about half a chain stage), each read on the incremental route's
# estimates; the one that puts the port registers nearest their mean, the bar of the sign-off's port skew, is
# kept.
proc balance_register_tree {clock} {
    set block [ord::get_db_block]
    set root [$block findInst clkbuf_regs_0_$clock]
    if {$root eq "NULL"} { error "balance: no register tree root clkbuf_regs_0_$clock" }
    set all [clock_register_pins [[$block findBTerm $clock] getNet]]
    set ungated [clock_register_pins [[$root findITerm Y] getNet]]
    set pins [port_register_pins $all]
    set names {}
    foreach pin $ungated { dict set names [get_full_name $pin] 1 }
    set at_ungated 0
    foreach pin $pins { if {[dict exists $names [get_full_name $pin]]} { incr at_ungated } }
    if {$at_ungated == 0 || $at_ungated == [llength $pins]} { error "balance: no port registers on one side of $clock's tree" }
    set present [[$root findITerm A] getNet]
    set best [list [port_spread $pins] [$present getName] 0]
    puts [format "balance: %d register clock pins of %s, %d at ports, %d of these ungated; on %s port registers within %.1f ps of their mean" \
        [llength $all] $clock [llength $pins] $at_ungated [$present getName] [lindex $best 0]]
    set nets {}
    set net $present
    foreach step {1 2} {
        set driver [net_driver $net]
        if {$driver eq "" || ![string match delaybuf_* [$driver getName]]} break
        set net [[$driver findITerm A] getNet]
        lappend nets $net
    }
    foreach entry [concat [list [list $present 1]] [lmap net $nets { list $net 1 }] [lmap net $nets { list $net 0 }]] {
        lassign $entry net via
        lassign [try_root $root $net $via $pins] spread buffer
        puts [format "balance: on %s%s port registers within %.1f ps of their mean" [$net getName] \
            [expr {$via ? " through a buffer" : ""}] $spread]
        if {$spread < [lindex $best 0]} { set best [list $spread [$net getName] $via] }
        global_route -start_incremental
        unhang_root $root $present $buffer
        global_route -end_incremental
    }
    lassign $best spread name via
    if {$name eq [$present getName] && !$via} {
        puts "balance: [$root getName] stays on [$present getName]"
        return
    }
    global_route -start_incremental
    hang_root $root [$block findNet $name] $via
    if {$via} { detailed_placement }
    global_route -end_incremental
    puts [format "balance: [$root getName] hung on %s%s, port registers expected within %.1f ps of their mean" \
        $name [expr {$via ? " through grt_balbuf" : ""}] $spread]
}

proc balance_register_tree_read {clock} {
    set block [ord::get_db_block]
    set all [clock_register_pins [[$block findBTerm $clock] getNet]]
    puts [format "balance: after the stage, port registers within %.1f ps of their mean at SS" \
        [port_spread [port_register_pins $all]]]
}

load_stage $build/4_cts.odb {slow fast} 1
set reports $build/reports
file mkdir $reports

set_routing_layers -signal M2-M7 -clock M4-M7
set_global_routing_layer_adjustment M2-M7 0.25
pin_access
global_route -congestion_iterations 50 -congestion_report_file $reports/5_0_congestion.rpt -verbose
estimate_parasitics -global_routing
report_stage 5_0_routed.rpt
report_stage_paths 5_0

# Buffers made in the database, named apart from those of the repairs after detailed route. The repairs read
# the nets again on the incremental route's estimates and go round again while a clock pin is over the limit,
# three rounds at most: on route-8 the clock drivers of cost banks 4 to 6 and statistics memory 1, hung on
# delaynet_40_clk 75 to 150 um from the delay chain, read under 55 ps on the first route's estimates, 192 ps
# once the stage's incremental route had run, and 151 ps on the extraction after detailed route, where only the
# repairs after detailed route caught them.
set ::odb_buffers 1
set prefixes {grt_ grt2_ grt3_}
foreach prefix $prefixes {
    set over 0
    foreach entry [clock_net_slews] {
        if {[lindex $entry 1] > 55} { incr over }
    }
    puts "clock repairs, round $prefix: $over clock nets with a pin over 55 ps"
    if {$over == 0} break
    set ::buffer_prefix $prefix
    global_route -start_incremental
    repair_clock_slew 55
    split_clock_wires 55 BUFx12f_ASAP7_75t_L
    buffer_register_clock_pins 55 BUFx4_ASAP7_75t_L
    detailed_placement
    global_route -end_incremental
    estimate_parasitics -global_routing
}
# The register tree is balanced last, on the repaired tree: a first form balanced it before the repairs, and
# the second round's repeater on the clock port's net, in front of the gated branch only, then left the ungated
# registers 25.5 ps early. A second form matched the mean latency of all ungated registers to the gated ones'
# and left the tree as it was at +13.3 ps; but the ungated registers at the ports sit later than the ungated
# mean (route-8: +50.3 ps against +36.5 ps on these estimates), so the tap is now chosen on the port registers.
# The load that the move puts on a chain net is not repaired again here.
balance_register_tree clk
check_placement -verbose
connect_supplies
save_stage 5_0_clock
estimate_parasitics -global_routing
report_stage 5_0_clock.rpt
# the balance read again on the saved tree's estimates, with the clock nets over the slew limit
balance_register_tree_read clk
foreach entry [clock_net_slews] {
    lassign $entry net worst
    if {$worst > 55} { puts [format "clock slew: after the stage %s %.1f ps" [$net getName] $worst] }
}

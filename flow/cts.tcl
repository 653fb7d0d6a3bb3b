# clock tree: one tree for clk from its south pin and one for cfg_clk, the SRAM clock pins hung on the
# register tree afterwards, then the port budgets read again against the built tree and timing repaired
source flow/kit.tcl
source flow/vt_share.tcl
source flow/reports.tcl
load_stage $build/3_place.odb {slow fast}
set block [ord::get_db_block]
set reports $build/reports
file mkdir $reports
set_routing_layers -signal M2-M7 -clock M4-M7

source flow/clone_gates.tcl

# In shift, scan_en is timed from the tester, and on route-4 the flops fed straight from its port buffer took it
# 29 ps too early for hold at SS, which the flow's repair, on the functional SDC where scan_en is held, never
# sees. Six buffers after the port buffer delay every SE pin; shift setup had 4.6 ns to spare.
# Their nets take names of their own, since Yosys refuses a netlist in which a net and a cell share a name.
set scan_port_net [[[ord::get_db_block] findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$scan_port_net getITerms] {
    if {[$iterm isInputSignal]} { set port_buffer [$iterm getInst] }
}
if {$port_buffer eq "" || [llength [$scan_port_net getITerms]] != 1} { error "scan_en has no single port buffer" }
set scan_net [[$port_buffer findITerm Y] getNet]
set scan_loads {}
foreach iterm [$scan_net getITerms] {
    if {[$iterm isInputSignal]} { lappend scan_loads $iterm }
}
lassign [$port_buffer getLocation] scan_x scan_y
set delay_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
for {set stage 0} {$stage < 6} {incr stage} {
    set delay_buffer [odb::dbInst_create [ord::get_db_block] $delay_master scan_en_delay_$stage]
    set delay_net [odb::dbNet_create [ord::get_db_block] scan_en_delayed_$stage]
    [$delay_buffer findITerm A] connect $scan_net
    [$delay_buffer findITerm Y] connect $delay_net
    $delay_buffer setLocation $scan_x $scan_y
    $delay_buffer setPlacementStatus PLACED
    set_dont_touch [get_cells scan_en_delay_$stage]
    set scan_net $delay_net
}
foreach iterm $scan_loads {
    $iterm disconnect
    $iterm connect $scan_net
}

# The SDC holds scan_en at 0, so placement left its 13,863 loads unbuffered. It is freed for one electrical
# repair to get a buffer tree, then held again.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
set_case_analysis 0 [get_ports scan_en]
detailed_placement

# the platform's clock wire estimate (51 ohm/um) is for M1 to M3; the tree is routed on M4 to M7
set_wire_rc -clock -layer M5
set_wire_rc -signal -layer M3

proc net_driver {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { return [$iterm getInst] }
    }
    return ""
}

# The tree builder puts SRAMs on a macro tree of their own, clocked well ahead of the registers. Each SRAM is
# clocked through a clock gate of its own, whose clock pin leaves the net here and comes back below, on the
# register tree near the SRAM.
set srams_clocked {}
foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set gate [net_driver [[$inst findITerm clk] getNet]]
    if {$gate eq "" || ![string match ICG* [[$gate getMaster] getName]]} {
        error "[$inst getName] is not clocked through a clock gate"
    }
    set gate_clock [$gate findITerm CLK]
    lappend srams_clocked [list $inst $gate [[$gate_clock getNet] getName]]
    $gate_clock disconnect
}
puts "clock tree: [llength $srams_clocked] SRAM clock gates held off the tree"

repair_clock_inverters

# clusters of at most 20 sinks within 20 um keep each leaf net short
clock_tree_synthesis \
    -root_buf BUFx16f_ASAP7_75t_L \
    -buf_list {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
    -sink_clustering_enable \
    -sink_clustering_size 20 \
    -sink_clustering_max_diameter 20 \
    -repair_clock_nets

# Each SRAM gate is fed by a buffer of its own from the net that feeds the nearest leaf buffer of the ungated
# register tree. The buffer stands beside that leaf buffer; the gate and a second buffer stand beside the SRAM's
# pins, since the gate cannot drive the macro's clock pin within the clock slew limit.
proc ungated_root {net} {
    while {![llength [$net getBTerms]]} {
        set inst [net_driver $net]
        if {$inst eq "" || ![regexp {^(BUF|INV)} [[$inst getMaster] getName]]} { return "" }
        set net [[$inst findITerm A] getNet]
    }
    [lindex [$net getBTerms] 0] getName
}

set register_leaves {}
foreach inst [$block getInsts] {
    if {![string match clkbuf_* [$inst getName]]} continue
    set net [[$inst findITerm Y] getNet]
    set registers 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [regexp {^(DFF|SDF)} [[[$iterm getInst] getMaster] getName]]} { incr registers }
    }
    if {$registers == 0} continue
    set root [ungated_root $net]
    if {$root ne ""} { lappend register_leaves [list $inst $root] }
}
puts "clock tree: [llength $register_leaves] leaf buffers drive ungated registers"

proc centre {box} {
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}
set driver_master [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set buffer_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_L]
proc add_clock_buffer {master name input x y} {
    set block [ord::get_db_block]
    set buffer [odb::dbInst_create $block $master $name]
    set net [odb::dbNet_create $block "${name}_net"]
    $net setSigType CLOCK
    [$buffer findITerm A] connect $input
    [$buffer findITerm Y] connect $net
    $buffer setLocation $x [expr {$y - $y % 270}]
    $buffer setPlacementStatus PLACED
    return $net
}
foreach entry $srams_clocked {
    lassign $entry inst gate root_name
    lassign [centre [[$inst findITerm clk] getBBox]] px py
    set best ""
    set best_distance 1e18
    foreach leaf $register_leaves {
        lassign $leaf candidate root
        if {$root ne $root_name} continue
        lassign [$candidate getLocation] cx cy
        set distance [expr {abs($cx - $px) + abs($cy - $py)}]
        if {$distance < $best_distance} {
            set best $candidate
            set best_distance $distance
        }
    }
    if {$best eq ""} { error "no leaf buffer of $root_name found for [$inst getName]" }
    set suffix [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    lassign [$best getLocation] lx ly
    set trunk [add_clock_buffer $driver_master sram_clkdrv_$suffix [[$best findITerm A] getNet] $lx $ly]
    [$gate findITerm CLK] connect $trunk

    # beside the pin, outside the macro: the pins are on the macro's west edge
    set west [[$inst getBBox] xMin]
    $gate setLocation [expr {$west - 4000}] [expr {$py - $py % 270}]
    $gate setPlacementStatus PLACED
    set gated [[$inst findITerm clk] getNet]
    $gated setSigType CLOCK
    [$inst findITerm clk] disconnect
    set leaf [add_clock_buffer $buffer_master sram_clkbuf_$suffix $gated [expr {$west - 2000}] $py]
    [$inst findITerm clk] connect $leaf

    # timing repair would otherwise take the first buffer out again
    set_dont_touch [get_cells [list sram_clkdrv_$suffix sram_clkbuf_$suffix]]
    puts [format "clock tree: %s through %s from %s, %.1f um away" [$inst getName] [$gate getName] \
        [$best getName] [expr {$best_distance / 1000.0}]]
}

# the port budgets count from the built tree from here on
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
detailed_placement
estimate_parasitics -placement

# The builder sizes the tree to Liberty's 320 ps, and OpenSTA holds clock pins to that too rather than to the
# SDC's 60 ps. Each clock driver whose pins see over 45 ps at SS is upsized a step, for up to five rounds: on
# route-4 the routed tree's worst pins came out at about twice the placement estimate.
set clock_sizes {
    {BUFx4_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L BUFx24_ASAP7_75t_L}
    {ICGx1_ASAP7_75t_R ICGx2_ASAP7_75t_R ICGx3_ASAP7_75t_R ICGx4_ASAP7_75t_R ICGx5_ASAP7_75t_R}
}
proc next_clock_size {master} {
    foreach ladder $::clock_sizes {
        set i [lsearch -exact $ladder $master]
        if {$i >= 0 && $i < [llength $ladder] - 1} { return [lindex $ladder [expr {$i + 1}]] }
    }
    return ""
}
proc upsize_clock_drivers {limit} {
    set upsized 0
    set left {}
    foreach net [sta::find_all_clk_nets] {
        set driver ""
        set worst 0.0
        foreach iterm [$net getITerms] {
            if {[$iterm isOutputSignal]} { set driver [$iterm getInst] }
            set slew [get_property [sta::find_pin [$iterm getName]] slew_max]
            if {$slew > $worst} { set worst $slew }
        }
        if {$worst <= $limit || $driver eq ""} continue
        set next [next_clock_size [[$driver getMaster] getName]]
        if {$next eq ""} {
            lappend left [format "%s %.0f ps" [$net getName] $worst]
            continue
        }
        # the SRAM clock buffers are dont_touch against timing repair, not against this
        set held [$driver isDoNotTouch]
        $driver setDoNotTouch 0
        $driver swapMaster [[ord::get_db] findMaster $next]
        $driver setDoNotTouch $held
        incr upsized
    }
    list $upsized $left
}
for {set round 1} {$round <= 5} {incr round} {
    estimate_parasitics -placement
    lassign [upsize_clock_drivers 45] upsized left
    puts "clock slew: round $round, $upsized drivers upsized, [llength $left] nets over 45 ps at their largest size"
    if {$upsized == 0} break
}
foreach entry $left { puts "clock slew: still over 45 ps: $entry" }
detailed_placement
estimate_parasitics -placement

# A net still over the limit at its driver's largest size has too long a wire for one stage. On cts-12 the
# ungated register tree's BUFx24 at (118.6, 38.9) um fed leaf buffers up to 94 um away across the macros, at
# 187 ps on the placement estimates; its registers were clocked 120 ps after the register mean, and the setup
# and hold repairs below worked on that skew (4_1_tree: -157.0 ps into clock-gate enables, hold -104.6 ps at
# FF, 8,821 hold buffers, 1 h 46 min), which the clock repairs after global route then took away. The same
# wire cuts and register clock-pin buffers as there (flow/repairs.tcl) run here on the placement estimates,
# three rounds at most, before the SRAMs are hung and the timing is repaired.
source flow/repairs.tcl
set ::odb_buffers 1
foreach prefix {cts_ cts2_ cts3_} {
    set over 0
    foreach entry [clock_net_slews] {
        if {[lindex $entry 1] > 45} { incr over }
    }
    puts "clock repairs, round $prefix: $over clock nets with a pin over 45 ps"
    if {$over == 0} break
    set ::buffer_prefix $prefix
    split_clock_wires 45 BUFx12f_ASAP7_75t_L
    buffer_register_clock_pins 45 BUFx4_ASAP7_75t_L
    detailed_placement
    estimate_parasitics -placement
}

# On the routed tree an SRAM clocked a buffer later than its registers lost that time on its 240 ps read path
# (-90 ps into u_tree_output at SS after the tree, where the builder had put eight delay buffers ahead of the
# ungated registers). Each SRAM's first buffer is moved up the tree, a driver at a time, until the SRAM is
# clocked at least 40 ps ahead of the registers' mean at SS; the read path gains what the SRAM's inputs lose.
proc sta_ps {seconds} { sta::time_sta_ui $seconds }
proc pin_latency {name} {
    sta::worst_slack_cmd max
    set vertex [lindex [[sta::find_pin $name] vertices] 0]
    set found [::clock_arrival::at_vertex $vertex rise]
    sta_ps [dict get $found clk slow]
}
proc sram_latency {inst} { pin_latency "[$inst getName]/clk" }
proc move_trunk {trunk net} {
    $trunk setDoNotTouch 0
    [$trunk findITerm A] disconnect
    [$trunk findITerm A] connect $net
    $trunk setDoNotTouch 1
}
set register_mean [mean_clock_arrival clk slow]
foreach entry $srams_clocked {
    set inst [lindex $entry 0]
    set suffix [string map {\\ {} [ _ ] _ . _} [$inst getName]]
    set trunk [[ord::get_db_block] findInst sram_clkdrv_$suffix]
    set moves 0

    # The branch below the trunk's input keeps about its delay wherever the trunk hangs, so the level that
    # gives the lead is read from the arrivals up the driver chain. The trunk goes in one move to the level
    # below it, since the longer wire from a higher driver can make the estimate early, and the loop below
    # climbs the rest a level at a time on new parasitics. Each estimate of the whole design takes a minute.
    set driver [net_driver [[$trunk findITerm A] getNet]]
    if {$driver ne "" && [regexp {^BUF} [[$driver getMaster] getName]]} {
        set branch [expr {[sram_latency $inst] - [pin_latency "[$driver getName]/Y"]}]
        set chain [list $driver]
        while {[pin_latency "[[lindex $chain end] getName]/Y"] + $branch > $register_mean - 40} {
            set above [net_driver [[[lindex $chain end] findITerm A] getNet]]
            if {$above eq "" || ![regexp {^BUF} [[$above getMaster] getName]]} break
            lappend chain $above
        }
        if {[llength $chain] > 2} {
            set moves [expr {[llength $chain] - 2}]
            move_trunk $trunk [[[lindex $chain end-1] findITerm Y] getNet]
            estimate_parasitics -placement
        }
    }
    while {[sram_latency $inst] > $register_mean - 40} {
        set driver [net_driver [[$trunk findITerm A] getNet]]
        if {$driver eq "" || ![regexp {^(BUF|INV)} [[$driver getMaster] getName]]} break
        move_trunk $trunk [[$driver findITerm A] getNet]
        estimate_parasitics -placement
        incr moves
    }
    puts [format "clock tree: %s at %.1f ps against the register mean of %.1f ps at SS, %d levels up" \
        [$inst getName] [sram_latency $inst] $register_mean $moves]
}
detailed_placement
estimate_parasitics -placement

save_stage 4_1_tree
report_stage 4_1_tree.rpt

# electrical repair, then setup, then hold at the fast corner with 5 ps to spare. Setup repair stops after
# 500 moves: beyond them it trades buffers back and forth on the clock-gate enables for an hour and more.
repair_design
repair_timing -setup -repair_tns 20 -skip_last_gasp -max_iterations 500 -verbose
repair_timing -hold -hold_margin 5 -verbose
detailed_placement
check_placement -verbose

set before [vt_share]
set swapped [cap_slvt_share 0.26]
puts [format "SLVT share %.1f%%, %d cells swapped to LVT, now %.1f%%" [expr {100 * $before}] $swapped [expr {100 * [vt_share]}]]

global_connect
save_stage 4_cts

estimate_parasitics -placement
report_stage 4_summary.rpt
report_stage_paths 4

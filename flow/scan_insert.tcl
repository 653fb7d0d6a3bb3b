proc scan_excluded {name} {
  regexp {reset_synchronizer|u_reset_sync|u_cfg_reset_sync} $name
}

# flops that a reset port feeds through buffers and inverters, and the flops behind them
proc scan_reset_stages {block} {
  set stages {}
  foreach port {rst_n cfg_rst_n} {
    set bterm [$block findBTerm $port]
    if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
      continue
    }
    set front [list [$bterm getNet]]
    for {set stage 0} {$stage < 2} {incr stage} {
      set next {}
      foreach net $front {
        foreach sink [scan_sinks $net] {
          if {$sink ne "port" && [[$sink getMTerm] getName] eq "D" && [[[$sink getInst] getMaster] isSequential]} {
            set inst [$sink getInst]
            dict set stages [$inst getName] $port
            lappend next [[$inst findITerm QN] getNet]
          }
        }
      }
      set front [lsearch -all -inline -not -exact $next NULL]
    }
  }
  return $stages
}

proc scan_port_net {block port} {
  set bterm [$block findBTerm $port]
  if {$bterm eq "NULL"} {
    error "scan: port $port is missing"
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $port]
    $bterm connect $net
  }
  return $net
}

proc scan_new_net {block name} {
  set base $name
  for {set i 0} {[$block findNet $name] ne "NULL"} {incr i} {
    set name ${base}_$i
  }
  return [odb::dbNet_create $block $name]
}

proc scan_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "scan: no $name in the libraries"
  }
  return $master
}

proc scan_net_name {net} {
  expr {$net eq "NULL" ? "" : [$net getName]}
}

proc scan_is_buffer {inst} {
  regexp {^(BUF|HB)[^_]*_ASAP7} [[$inst getMaster] getName]
}

# one input and one output, no state
proc scan_single_input {inst} {
  set master [$inst getMaster]
  if {[$master isSequential] || [$master getType] ne "CORE"} {
    return ""
  }
  set inputs {}
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      lappend inputs $iterm
    } elseif {[$iterm isOutputSignal]} {
      incr outputs
    }
  }
  if {[llength $inputs] == 1 && $outputs == 1} {
    return [lindex $inputs 0]
  }
  return ""
}

proc scan_output_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

# port at the root of a clock or enable net, through buffers, inverters and clock gates
proc scan_trace_root {net} {
  set inversions 0
  for {set depth 0} {$depth < 100 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} {
        return [list [$bterm getName] [expr {$inversions % 2}]]
      }
    }
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    if {[string match ICG* [[$inst getMaster] getName]]} {
      set net [[$inst findITerm CLK] getNet]
      continue
    }
    set input [scan_single_input $inst]
    if {$input eq ""} {
      break
    }
    if {![scan_is_buffer $inst]} {
      incr inversions
    }
    set net [$input getNet]
  }
  return {}
}

# flop that drives a net through buffers and inverters
proc scan_source_flop {net} {
  for {set depth 0} {$depth < 20 && $net ne "NULL"} {incr depth} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      return NULL
    }
    set inst [$driver getInst]
    if {[[$inst getMaster] isSequential]} {
      return $inst
    }
    set input [scan_single_input $inst]
    if {$input eq ""} {
      return NULL
    }
    set net [$input getNet]
  }
  return NULL
}

# loads of a net seen through buffers and inverters
proc scan_sinks {net} {
  set sinks {}
  set pending [list $net]
  while {[llength $pending] > 0 && [llength $sinks] < 64} {
    set pending [lassign $pending net]
    if {[llength [$net getBTerms]] > 0} {
      lappend sinks port
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[scan_single_input $inst] ne ""} {
        set output [[scan_output_iterm $inst] getNet]
        if {$output ne "NULL"} {
          lappend pending $output
        }
      } else {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc scan_hilbert {order x y} {
  set side [expr {1 << $order}]
  set index 0
  for {set s [expr {$side >> 1}]} {$s > 0} {set s [expr {$s >> 1}]} {
    set rx [expr {($x & $s) > 0}]
    set ry [expr {($y & $s) > 0}]
    incr index [expr {$s * $s * ((3 * $rx) ^ $ry)}]
    if {$ry == 0} {
      if {$rx == 1} {
        set x [expr {$side - 1 - $x}]
        set y [expr {$side - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

# remove a constant driver and its port buffers once nothing reads them
proc scan_prune {net} {
  if {$net eq "NULL" || [llength [$net getBTerms]] > 0} {
    return
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      return
    }
  }
  set drivers [lmap iterm [$net getITerms] {$iterm getInst}]
  foreach inst $drivers {
    if {![regexp {^(TIE|BUF)} [[$inst getMaster] getName]]} {
      return
    }
  }
  set inputs {}
  foreach inst $drivers {
    foreach input [$inst getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
        lappend inputs [$input getNet]
      }
    }
    odb::dbInst_destroy $inst
  }
  odb::dbNet_destroy $net
  foreach input $inputs {
    scan_prune $input
  }
}

proc scan_place_near {inst x y} {
  set core [[ord::get_db_block] getCoreArea]
  set x [expr {max([$core xMin], min($x, [$core xMax] - [[$inst getMaster] getWidth]))}]
  set y [expr {max([$core yMin], min($y, [$core yMax] - [[$inst getMaster] getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
}

# units holds a list of {curve_key members} for each clock domain, and the result is the members of each chain
proc scan_cut_chains {units chains} {
  set sizes {}
  set total 0
  dict for {domain list} $units {
    dict set units $domain [lsort -integer -index 0 $list]
    lappend sizes [list $domain [llength $list]]
    foreach unit $list {
      incr total [llength [lindex $unit 1]]
    }
  }
  set domains [lmap entry [lsort -integer -decreasing -index 1 $sizes] {lindex $entry 0}]

  # smaller domains go in as blocks at chain starts, next to where they lie on the curve
  set length [expr {double($total) / $chains}]
  set sequence [dict get $units [lindex $domains 0]]
  set cuts {}
  foreach domain [lrange $domains 1 end] {
    set block_units [dict get $units $domain]
    set middle [lindex $block_units [expr {[llength $block_units] / 2}] 0]
    set count 0
    set best {}
    set index 0
    foreach unit $sequence {
      set chain_start [expr {round($count / $length) * $length}]
      if {abs($count - $chain_start) <= 1.0 && [lsearch -exact $cuts $index] < 0} {
        set cost [expr {abs([lindex $unit 0] - $middle)}]
        if {$best eq "" || $cost < [lindex $best 0]} {
          set best [list $cost $index]
        }
      }
      incr count [llength [lindex $unit 1]]
      incr index
    }
    set at [expr {$best eq "" ? [llength $sequence] : [lindex $best 1]}]
    set sequence [linsert $sequence $at {*}$block_units]
    set shifted {}
    foreach cut $cuts {
      lappend shifted [expr {$cut >= $at ? $cut + [llength $block_units] : $cut}]
    }
    set cuts [lsort -integer [concat $shifted $at]]
  }

  # parts between forced cuts get whole chains, each part cut evenly
  set parts {}
  set part_sizes {}
  set start 0
  foreach cut [concat $cuts [llength $sequence]] {
    if {$cut > $start} {
      set part [lrange $sequence $start [expr {$cut - 1}]]
      lappend parts $part
      lappend part_sizes [tcl::mathop::+ {*}[lmap unit $part {llength [lindex $unit 1]}]]
    }
    set start $cut
  }
  set shares [lmap size $part_sizes {expr {max(1, round($size / $length))}}]
  while {[tcl::mathop::+ {*}$shares] != $chains} {
    set step [expr {[tcl::mathop::+ {*}$shares] > $chains ? -1 : 1}]
    set best {}
    set index 0
    foreach size $part_sizes share $shares {
      if {$share + $step >= 1} {
        set miss [expr {abs($size / double($share + $step) - $length)}]
        if {$best eq "" || $miss < [lindex $best 0]} {
          set best [list $miss $index]
        }
      }
      incr index
    }
    if {$best eq ""} {
      error "scan: [llength $parts] clock domain blocks do not fit $chains chains"
    }
    lset shares [lindex $best 1] [expr {[lindex $shares [lindex $best 1]] + $step}]
  }
  set chain_list {}
  foreach part $parts size $part_sizes share $shares {
    set chain {}
    set done 0
    set made 0
    foreach unit $part {
      set members [lindex $unit 1]
      set target [expr {($size - $done + [llength $chain]) / double($share - $made)}]
      if {[llength $chain] > 0 && $made < $share - 1 && [llength $chain] + [llength $members] / 2.0 > $target} {
        lappend chain_list $chain
        incr made
        set chain {}
      }
      lappend chain {*}$members
      incr done [llength $members]
    }
    lappend chain_list $chain
  }
  return $chain_list
}

proc scan_swap {} {
  set block [ord::get_db_block]
  set scan_enable [scan_port_net $block scan_en]

  # clock gates must already open in shift
  foreach inst [$block getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      if {[lindex [scan_trace_root [[$inst findITerm SE] getNet]] 0] ne "scan_en"} {
        error "scan: clock gate [$inst getName] has SE on [scan_net_name [[$inst findITerm SE] getNet]], not scan_en"
      }
    }
  }

  set reset_stages [scan_reset_stages $block]
  set swapped 0
  set kept {}
  set unscanned {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$inst getName]
    if {[$master getType] ne "CORE" || ![$master isSequential] || [regexp {^(ICG|SDFH)} [$master getName]]} {
      continue
    }
    if {[scan_excluded $name] || [dict exists $reset_stages $name]} {
      lappend kept $name
      continue
    }
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(\w+)$} [$master getName] -> drive vt]} {
      lappend unscanned "$name ([$master getName])"
      continue
    }
    set scan_master [scan_master SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach pin {D CLK QN} {
      lappend nets [[$inst findITerm $pin] getNet]
    }
    set location [$inst getLocation]
    set orient [$inst getOrient]
    set status [$inst getPlacementStatus]
    odb::dbInst_destroy $inst
    set scan_inst [odb::dbInst_create $block $scan_master $name]
    foreach pin {D CLK QN} net $nets {
      if {$net ne "NULL"} {
        [$scan_inst findITerm $pin] connect $net
      }
    }
    [$scan_inst findITerm SE] connect $scan_enable
    if {$status ne "NONE"} {
      $scan_inst setOrient $orient
      $scan_inst setLocation {*}$location
      $scan_inst setPlacementStatus $status
    }
    incr swapped
  }
  if {[llength $unscanned] > 0} {
    error "scan: [llength $unscanned] registers have no scan twin: [lrange $unscanned 0 9]"
  }
  puts "scan: $swapped flops swapped to SDFH, [llength $kept] reset synchronizer flops kept: [join $kept {, }]"
}

proc scan_stitch {chains_file {chains 16}} {
  set block [ord::get_db_block]
  set die [$block getDieArea]

  # scan flops and their clocks
  set flops {}
  set roots {}
  set clock_of {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} {
      error "scan: [$inst getName] has SI connected already"
    }
    set clock_net [[$inst findITerm CLK] getNet]
    set key [scan_net_name $clock_net]
    if {![dict exists $roots $key]} {
      dict set roots $key [scan_trace_root $clock_net]
    }
    lassign [dict get $roots $key] clock inverted
    if {$clock eq ""} {
      error "scan: clock of [$inst getName] does not trace back to a port"
    }
    if {$inverted} {
      error "scan: [$inst getName] is clocked through an odd number of inverters"
    }
    dict set clock_of $inst $clock
    lappend flops $inst
  }
  set total [llength $flops]
  if {$total < $chains} {
    error "scan: $total scan flops for $chains chains"
  }

  # synchronizer pairs stay together so that no chain ends on a first stage
  set second_of {}
  set first_stages 0
  foreach inst $flops {
    set source [scan_source_flop [[$inst findITerm D] getNet]]
    if {$source eq "NULL" || ![dict exists $clock_of $source]
        || [dict get $clock_of $source] eq [dict get $clock_of $inst]} {
      continue
    }
    set sinks [scan_sinks [[$inst findITerm QN] getNet]]
    if {[llength $sinks] != 1 || [lindex $sinks 0] eq "port"} {
      continue
    }
    set second [[lindex $sinks 0] getInst]
    if {[[[lindex $sinks 0] getMTerm] getName] ne "D" || ![dict exists $clock_of $second]
        || [dict get $clock_of $second] ne [dict get $clock_of $inst]} {
      continue
    }
    dict set second_of $inst $second
    incr first_stages
  }

  # units in hilbert order, one list per clock
  set order 12
  set scale [expr {max([$die dx], [$die dy]) / double(1 << $order) + 1e-9}]
  set units {}
  foreach inst $flops {
    if {[lsearch -exact [dict values $second_of] $inst] >= 0} {
      continue
    }
    lassign [$inst getLocation] x y
    set x [expr {int(($x - [$die xMin]) / $scale)}]
    set y [expr {int(($y - [$die yMin]) / $scale)}]
    set members [list $inst]
    if {[dict exists $second_of $inst]} {
      lappend members [dict get $second_of $inst]
    }
    dict lappend units [dict get $clock_of $inst] [list [scan_hilbert $order $x $y] $members]
  }
  set chain_list [scan_cut_chains $units $chains]
  if {[llength $chain_list] != $chains} {
    error "scan: built [llength $chain_list] chains, not $chains"
  }
  set sizes [lmap chain $chain_list {llength $chain}]
  set shortest [tcl::mathfunc::min {*}$sizes]
  set longest [tcl::mathfunc::max {*}$sizes]
  if {$longest > 1.1 * $shortest} {
    error "scan: chain lengths $shortest to $longest are not within 10%"
  }

  # chain n to the nth scan_in pin from the west
  set starts {}
  set index 0
  foreach chain $chain_list {
    lappend starts [list $index [lindex [[lindex $chain 0] getLocation] 0]]
    incr index
  }
  set pins {}
  for {set n 0} {$n < $chains} {incr n} {
    set bterm [$block findBTerm "scan_in\[$n\]"]
    if {$bterm eq "NULL"} {
      error "scan: port scan_in\[$n\] is missing"
    }
    set box [$bterm getBBox]
    lappend pins [list $n [$box xMin]]
  }
  set port_of {}
  foreach start [lsort -integer -index 1 $starts] pin [lsort -integer -index 1 $pins] {
    dict set port_of [lindex $start 0] [lindex $pin 0]
  }

  # wiring
  set report {}
  set lockups 0
  for {set c 0} {$c < $chains} {incr c} {
    set chain [lindex $chain_list $c]
    set n [dict get $port_of $c]
    regexp {_ASAP7_75t_(\w+)$} [[[lindex $chain 0] getMaster] getName] -> vt
    set previous NULL
    set position 0
    set lines {}
    foreach inst $chain {
      set si [$inst findITerm SI]
      if {$previous eq "NULL"} {
        set net [scan_port_net $block "scan_in\[$n\]"]
        while {1} {
          set loads {}
          foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
              lappend loads $iterm
            }
          }
          if {[llength $loads] != 1 || ![scan_is_buffer [[lindex $loads 0] getInst]]} {
            break
          }
          set output [scan_output_iterm [[lindex $loads 0] getInst]]
          if {[$output getNet] eq "NULL"} {
            $output connect [scan_new_net $block "scan_in_$n"]
          }
          set net [$output getNet]
        }
        $si connect $net
      } else {
        set net [[$previous findITerm QN] getNet]
        if {$net eq "NULL"} {
          set net [scan_new_net $block scan_q]
          [$previous findITerm QN] connect $net
        }
        # The lockup latch is open while the launching clock is low, so a capture edge of the other
        # domain up to half a period late still takes the old bit.
        set from [dict get $clock_of $previous]
        if {$from ne [dict get $clock_of $inst]} {
          set lockup [odb::dbInst_create $block [scan_master DLLx1_ASAP7_75t_$vt] "scan_lockup_${n}_$position"]
          if {$lockup eq "NULL"} {
            error "scan: cannot add scan_lockup_${n}_$position"
          }
          [$lockup findITerm D] connect $net
          [$lockup findITerm CLK] connect [[$previous findITerm CLK] getNet]
          set net [scan_new_net $block "scan_lockup_out_${n}_$position"]
          [$lockup findITerm Q] connect $net
          scan_place_near $lockup {*}[$previous getLocation]
          lappend lines "lockup $n $position [$lockup getName] $from"
          incr lockups
        }
        $si connect $net
      }
      set parity [expr {($position + 1) % 2}]
      lappend lines "flop $n $position [$inst getName] [dict get $clock_of $inst] $parity"
      set previous $inst
      incr position
    }
    if {[dict exists $second_of $previous]} {
      error "scan: chain $n ends on synchronizer first stage [$previous getName]"
    }

    # last QN to scan_out, through the port buffer where there is one
    set last [[$previous findITerm QN] getNet]
    if {$last eq "NULL"} {
      set last [scan_new_net $block scan_q]
      [$previous findITerm QN] connect $last
    }
    set bterm [$block findBTerm "scan_out\[$n\]"]
    if {$bterm eq "NULL"} {
      error "scan: port scan_out\[$n\] is missing"
    }
    set sink $bterm
    set net [$bterm getNet]
    while {$net ne "NULL"} {
      set driver [$net getFirstOutput]
      if {$driver eq "NULL" || [string match TIE* [[[$driver getInst] getMaster] getName]]} {
        break
      }
      set inst [$driver getInst]
      set sinks [llength [$net getBTerms]]
      foreach iterm [$net getITerms] {
        incr sinks [$iterm isInputSignal]
      }
      if {![scan_is_buffer $inst] || $sinks != 1} {
        error "scan: scan_out\[$n\] is driven by [$inst getName], not by a constant"
      }
      set sink [$inst findITerm A]
      set net [$sink getNet]
    }
    if {$sink ne $bterm} {
      $sink disconnect
      $sink connect $last
      scan_prune $net
    } else {
      if {$net ne "NULL"} {
        $bterm disconnect
        scan_prune $net
      }
      set net [scan_new_net $block "scan_out\[$n\]"]
      $bterm connect $net
      set buffer [odb::dbInst_create $block [scan_master BUFx2_ASAP7_75t_$vt] "scan_out_buffer_$n"]
      if {$buffer eq "NULL"} {
        error "scan: cannot add scan_out_buffer_$n"
      }
      [$buffer findITerm A] connect $last
      [$buffer findITerm Y] connect $net
      set box [$bterm getBBox]
      scan_place_near $buffer [$box xMin] [$box yMin]
    }
    set parity [expr {$position % 2}]
    set clocks [lsort -unique [lmap inst $chain {dict get $clock_of $inst}]]
    lappend report [list $n "chain $n scan_in\[$n\] scan_out\[$n\] $position $parity" $lines]
    puts [format "scan: chain %2d  %5d flops  %s" $n $position [join $clocks " "]]
  }

  # chain list
  file mkdir [file dirname $chains_file]
  set out [open $chains_file w]
  puts $out "# generated by flow/scan_insert.tcl (scan_stitch) from the placed database; do not edit"
  puts $out "# chain N SCAN_IN SCAN_OUT LENGTH OUT_PARITY"
  puts $out "# flop N POSITION INSTANCE CLOCK PARITY (inversions from scan_in to this QN, mod 2)"
  puts $out "# lockup N POSITION INSTANCE CLOCK (latch ahead of POSITION, clocked like the flop before it)"
  foreach entry [lsort -integer -index 0 $report] {
    lassign $entry n head lines
    puts $out $head
    foreach line $lines {
      puts $out $line
    }
  }
  close $out
  puts "scan: $total flops in $chains chains of $shortest to $longest, $lockups lockup latches,\
      $first_stages synchronizer pairs kept together"
}

# the flow sets ::scan_step before it sources this file
if {[info exists ::scan_step]} {
  switch $::scan_step {
    swap {
      scan_swap
    }
    stitch {
      scan_stitch $::env(BUILD_DIR)/scan_chains.txt
    }
    default {
      error "scan: unknown step $::scan_step"
    }
  }
}

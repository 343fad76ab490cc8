# Chains are cut from one Hilbert-curve order of the placed scan flops, taken
# clock domain by domain. The largest domain goes in the middle, so that each
# chain changes tree at most once, through a lockup latch on the launching clock.
# The registers behind one clock gate stay together, at the place of their
# mean, since they share the gate's subtree. flow/scan_reorder.tcl orders
# the chains again by leaf net once the tree is built.
# SDFH has only QN, so every stage inverts the shifted data.
set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 16
set domain_order {fab_clk core_clk link_clk}
# A chain's last flop also drives scan_out, so it must not be the first stage
# of a synchronizer or a register that launches a crossing.
set chain_end_avoid {(?:\.capture|_gray|\.(?:connected|flush_ack|open_ack|open_rejected|close_request|flush_request|open_request|destination|frame_records))(?:\[\d+\])*\$}

proc clock_root {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 64 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver $candidate
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set inst [$driver getInst]
    set input "NULL"
    foreach pin {CLK A} {
      set input [$inst findITerm $pin]
      if {$input ne "NULL"} {
        break
      }
    }
    if {$input eq "NULL"} {
      return ""
    }
    set net [$input getNet]
  }
  return ""
}

proc hilbert_index {size x y} {
  set index 0
  for {set step [expr {$size / 2}]} {$step > 0} {set step [expr {$step / 2}]} {
    set right [expr {($x & $step) > 0}]
    set up [expr {($y & $step) > 0}]
    incr index [expr {$step * $step * ((3 * $right) ^ $up)}]
    if {!$up} {
      if {$right} {
        set x [expr {$size - 1 - $x}]
        set y [expr {$size - 1 - $y}]
      }
      lassign [list $y $x] x y
    }
  }
  return $index
}

proc curve_index {core span grid x y} {
  set column [expr {min($grid - 1, ($x - [$core xMin]) * $grid / $span)}]
  set row [expr {min($grid - 1, ($y - [$core yMin]) * $grid / $span)}]
  return [hilbert_index $grid $column $row]
}

# A port tied off in the netlist can share a constant net with other ports,
# so it gets a signal net of its own.
proc port_net {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} {
    utl::error FLW 920 "no port $name"
  }
  set net [$bterm getNet]
  if {$net ne "NULL" && ([llength [$net getBTerms]] > 1 || [$net getSigType] ne "SIGNAL")} {
    $bterm disconnect
    set net "NULL"
  }
  if {$net eq "NULL"} {
    set net_name $name
    if {[$block findNet $net_name] ne "NULL"} {
      set net_name scan_port_$name
    }
    set net [odb::dbNet_create $block $net_name]
    $bterm connect $net
  }
  return $net
}

proc clock_gate {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach candidate [$net getITerms] {
    if {[$candidate isOutputSignal] && [string match ICG* [[[$candidate getInst] getMaster] getName]]} {
      return [[$candidate getInst] getName]
    }
  }
  return ""
}

# scan flops by domain, gated ones by gate
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set grid 1024
set items {}
set gated {}
foreach inst [$block getInsts] {
  if {![regexp {^SDF[HL]x} [[$inst getMaster] getName]]} {
    continue
  }
  set domain [clock_root [$inst findITerm CLK]]
  if {[lsearch -exact $domain_order $domain] < 0} {
    utl::error FLW 921 "scan flop [$inst getName] is clocked from '$domain'"
  }
  lassign [$inst getLocation] x y
  set gate [clock_gate [$inst findITerm CLK]]
  if {$gate ne ""} {
    dict lappend gated [list $domain $gate] [list $x $y $inst]
    continue
  }
  dict lappend items $domain [list [curve_index $core $span $grid $x $y] [list $inst]]
}

dict for {key members} $gated {
  set domain [lindex $key 0]
  set sum_x 0
  set sum_y 0
  set entries {}
  foreach member $members {
    lassign $member x y inst
    incr sum_x $x
    incr sum_y $y
    lappend entries [list [curve_index $core $span $grid $x $y] $inst]
  }
  set count [llength $members]
  set insts [lmap entry [lsort -integer -index 0 $entries] {lindex $entry 1}]
  dict lappend items $domain [list [curve_index $core $span $grid [expr {$sum_x / $count}] [expr {$sum_y / $count}]] $insts]
}

set order {}
set domain_of {}
foreach domain $domain_order {
  if {![dict exists $items $domain]} {
    continue
  }
  foreach item [lsort -integer -index 0 [dict get $items $domain]] {
    foreach inst [lindex $item 1] {
      lappend order $inst
      dict set domain_of $inst $domain
    }
  }
}

# balanced cut
set total [llength $order]
set base [expr {$total / $chain_count}]
set extra [expr {$total % $chain_count}]
set chains {}
set start 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [expr {$base + ($chain < $extra)}]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  # chain end
  set last [expr {[llength $members] - 1}]
  for {set k $last} {$k > 0} {incr k -1} {
    set name [string map {\\ {}} [[lindex $members $k] getName]]
    if {![regexp -- $chain_end_avoid $name]} {
      break
    }
  }
  if {$k != $last} {
    set keep [lindex $members $k]
    set members [lreplace $members $k $k]
    lappend members $keep
  }
  lappend chains $members
}

# stitch
regexp {_ASAP7_75t_\w+$} [[[lindex $order 0] getMaster] getName] flavor
set lockup [$db findMaster DLLx1$flavor]
set buffer [$db findMaster BUFx2$flavor]
set latches 0
set unused_outputs 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set members [lindex $chains $chain]
  set previous [port_net $block scan_in\[$chain\]]
  set previous_inst ""
  set crossings 0
  foreach inst $members {
    if {$previous_inst ne "" && [dict get $domain_of $inst] ne [dict get $domain_of $previous_inst]} {
      incr crossings
      set latch [odb::dbInst_create $block $lockup scan_lockup_$chain\_$crossings]
      set latched [odb::dbNet_create $block scan_lockup_out_$chain\_$crossings]
      [$latch findITerm D] connect $previous
      [$latch findITerm CLK] connect [[$previous_inst findITerm CLK] getNet]
      [$latch findITerm Q] connect $latched
      $latch setLocation {*}[$previous_inst getLocation]
      $latch setPlacementStatus PLACED
      set previous $latched
      incr latches
    }
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block scan_chain_$chain\_[incr unused_outputs]]
      [$inst findITerm QN] connect $previous
    }
    set previous_inst $inst
  }
  if {$crossings > 1} {
    utl::error FLW 922 "chain $chain changes clock tree $crossings times"
  }

  # the output port's tie-off gives way to a buffer from the last flop
  set out [port_net $block scan_out\[$chain\]]
  foreach iterm [$out getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    set tie [$iterm getInst]
    $iterm disconnect
    set used 0
    foreach other [$tie getITerms] {
      if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
        set used 1
      }
    }
    if {!$used} {
      odb::dbInst_destroy $tie
    }
  }
  set driver [odb::dbInst_create $block $buffer scan_out_buffer_$chain]
  [$driver findITerm A] connect $previous
  [$driver findITerm Y] connect $out
  $driver setLocation {*}[$previous_inst getLocation]
  $driver setPlacementStatus PLACED
}

global_connect
utl::info FLW 923 "stitched $total scan flops into $chain_count chains of $base to [expr {$base + ($extra > 0)}], $latches lockup latches"

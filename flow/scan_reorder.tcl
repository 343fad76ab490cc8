# The chains were stitched by location before the tree existed. Now that the
# leaf nets are known, every chain is ordered again by tree, gate and leaf
# net, and by location within a leaf, so that most shift paths run between
# registers of one leaf and need no hold cells. Only SI pins, the lockup
# latches and the scan_out buffers are reconnected: the chain lengths, the
# ports and the place of each tree change stay as stitched.
set block [ord::get_db_block]
set chain_count 16
set domain_order {fab_clk core_clk link_clk}
set chain_end_avoid {(?:\.capture|_gray|\.(?:connected|flush_ack|open_ack|open_rejected|close_request|flush_request|open_request|destination|frame_records))(?:\[\d+\])*\$}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# Chain elements fed by a net, through the buffers and inverter pairs that
# repair may have added.
proc chain_loads {net} {
  set found {}
  set pending [list $net]
  set seen [dict create [$net getName] 1]
  while {[llength $pending]} {
    set pending [lassign $pending current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {($pin eq "SI" && [string match SDF* $master]) || ($pin eq "D" && [string match DLL* $master])} {
        lappend found $inst
      } elseif {$pin eq "A" && [regexp {^(BUF|HB|INV|CKINV)} $master]} {
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL" && ![dict exists $seen [$next getName]]} {
          dict set seen [$next getName] 1
          lappend pending $next
        }
      }
    }
  }
  return $found
}

# Follows scan_out back through buffers and inverters to the last flop, and
# returns the pin or port where the path to scan_out alone begins.
proc scan_tail {port} {
  set net [$port getNet]
  set head $port
  set exclusive 1
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {[string match SDF* [[$inst getMaster] getName]]} {
      return $head
    }
    if {![regexp {^(BUF|HB|INV|CKINV)} [[$inst getMaster] getName]]} {
      break
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] != 2} {
      set exclusive 0
    }
    if {$exclusive} {
      set head [$inst findITerm A]
    }
    set net [[$inst findITerm A] getNet]
  }
  utl::error FLW 978 "[$port getName] is not driven through buffers from a scan flop"
}

# Root port and nearest clock gate above a leaf net.
proc leaf_source {net} {
  set gate ""
  for {set depth 0} {$depth < 64} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [list [$bterm getName] $gate]
    }
    set driver [driver_of $net]
    if {$driver eq ""} {
      break
    }
    set inst [$driver getInst]
    if {$gate eq "" && [string match ICG* [[$inst getMaster] getName]]} {
      set gate [$inst getName]
    }
    set input [$inst findITerm CLK]
    if {$input eq "NULL"} {
      set input [$inst findITerm A]
    }
    if {$input eq "NULL" || [$input getNet] eq "NULL"} {
      break
    }
    set net [$input getNet]
  }
  utl::error FLW 970 "leaf net [$net getName] reaches no clock port"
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

proc curve_index {core span x y} {
  set grid 1024
  set column [expr {max(0, min($grid - 1, ($x - [$core xMin]) * $grid / $span))}]
  set row [expr {max(0, min($grid - 1, ($y - [$core yMin]) * $grid / $span))}]
  return [hilbert_index $grid $column $row]
}

# Sorts {x y value} items along the curve and returns the values, with
# the mean place of the items.
proc along_curve {core span items} {
  set keyed {}
  set sum_x 0
  set sum_y 0
  foreach item $items {
    lassign $item x y value
    lappend keyed [list [curve_index $core $span $x $y] $value]
    incr sum_x $x
    incr sum_y $y
  }
  set count [llength $items]
  list [lmap entry [lsort -integer -index 0 $keyed] {lindex $entry 1}] \
    [expr {$sum_x / $count}] [expr {$sum_y / $count}]
}

# chains as stitched
set chains {}
set latches {}
set heads {}
set tails {}
set stitched 0
set same_leaf_before 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set port [$block findBTerm scan_in\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 971 "scan_in\[$chain\] is missing or unconnected"
  }
  set net [$port getNet]
  set members {}
  set chain_latches {}
  set previous ""
  while {1} {
    set loads [chain_loads $net]
    if {[llength $loads] == 0} {
      break
    }
    if {[llength $loads] > 1} {
      utl::error FLW 972 "chain $chain branches after [$net getName]"
    }
    set inst [lindex $loads 0]
    if {[string match DLL* [[$inst getMaster] getName]]} {
      lappend chain_latches $inst
      set net [[$inst findITerm Q] getNet]
      continue
    }
    if {[llength $members] == 0} {
      dict set heads $chain [[$inst findITerm SI] getNet]
    }
    if {$previous ne "" && [[$previous findITerm CLK] getNet] eq [[$inst findITerm CLK] getNet]} {
      incr same_leaf_before
    }
    lappend members $inst
    set previous $inst
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      utl::error FLW 973 "chain $chain stops at [$inst getName]"
    }
  }
  lappend chains $members
  lappend latches $chain_latches
  incr stitched [llength $members]
  dict set tails $chain [scan_tail [$block findBTerm scan_out\[$chain\]]]
}
set flop_count 0
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    incr flop_count
  }
}
if {$stitched != $flop_count} {
  utl::error FLW 974 "the chains hold $stitched of $flop_count scan flops"
}

# leaf nets by domain and gate
set leaves {}
set leaf_source {}
foreach members $chains {
  foreach inst $members {
    set leaf [[$inst findITerm CLK] getNet]
    set name [$leaf getName]
    if {![dict exists $leaf_source $name]} {
      dict set leaf_source $name [leaf_source $leaf]
    }
    lassign [$inst getLocation] x y
    dict lappend leaves $name [list $x $y $inst]
  }
}

# Ungated leaves and the leaves of one gate form the units of the order.
set core [$block getCoreArea]
set span [expr {max([$core dx], [$core dy])}]
set units {}
set gated {}
dict for {name items} $leaves {
  lassign [dict get $leaf_source $name] domain gate
  if {[lsearch -exact $domain_order $domain] < 0} {
    utl::error FLW 975 "leaf net $name is clocked from '$domain'"
  }
  lassign [along_curve $core $span $items] insts x y
  if {$gate eq ""} {
    dict lappend units $domain [list [curve_index $core $span $x $y] $insts]
  } else {
    dict lappend gated [list $domain $gate] [list $x $y $insts]
  }
}
dict for {key items} $gated {
  lassign [along_curve $core $span $items] groups x y
  dict lappend units [lindex $key 0] [list [curve_index $core $span $x $y] [concat {*}$groups]]
}

set order {}
set domain_of {}
foreach domain $domain_order {
  if {![dict exists $units $domain]} {
    continue
  }
  foreach unit [lsort -integer -index 0 [dict get $units $domain]] {
    foreach inst [lindex $unit 1] {
      lappend order $inst
      dict set domain_of $inst $domain
    }
  }
}

# same lengths as stitched, and no chain ending on a crossing
set start 0
set new_chains {}
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set length [llength [lindex $chains $chain]]
  set members [lrange $order $start [expr {$start + $length - 1}]]
  incr start $length

  set last [expr {$length - 1}]
  set domain [dict get $domain_of [lindex $members $last]]
  for {set k $last} {$k >= 0} {incr k -1} {
    set inst [lindex $members $k]
    if {[dict get $domain_of $inst] ne $domain} {
      set k -1
      break
    }
    if {![regexp -- $chain_end_avoid [string map {\\ {}} [$inst getName]]]} {
      break
    }
  }
  if {$k < 0} {
    utl::error FLW 976 "chain $chain has no flop of its last tree that may end it"
  }
  if {$k != $last} {
    set keep [lindex $members $k]
    set members [lreplace $members $k $k]
    lappend members $keep
  }

  set crossings 0
  foreach first $members second [lrange $members 1 end] {
    if {$second ne "" && [dict get $domain_of $first] ne [dict get $domain_of $second]} {
      incr crossings
    }
  }
  if {$crossings != [llength [lindex $latches $chain]]} {
    utl::error FLW 977 "chain $chain changes tree $crossings times and holds [llength [lindex $latches $chain]] lockup latches"
  }
  lappend new_chains $members
}

# reconnect
set old_nets {}
set same_leaf_after 0
set moved 0
for {set chain 0} {$chain < $chain_count} {incr chain} {
  set previous [dict get $heads $chain]
  set previous_inst ""
  set chain_latches [lindex $latches $chain]
  foreach inst [lindex $new_chains $chain] {
    if {$previous_inst ne ""} {
      set clock_net [[$previous_inst findITerm CLK] getNet]
      if {[dict get $domain_of $inst] ne [dict get $domain_of $previous_inst]} {
        set chain_latches [lassign $chain_latches latch]
        foreach pin {D CLK} net [list $previous $clock_net] {
          set iterm [$latch findITerm $pin]
          if {[$iterm getNet] ne $net} {
            $iterm disconnect
            $iterm connect $net
          }
        }
        $latch setLocation {*}[$previous_inst getLocation]
        set previous [[$latch findITerm Q] getNet]
      } elseif {$clock_net eq [[$inst findITerm CLK] getNet]} {
        incr same_leaf_after
      }
    }
    set si [$inst findITerm SI]
    set old [$si getNet]
    if {$old ne $previous} {
      $si disconnect
      $si connect $previous
      lappend old_nets $old
      incr moved
    }
    set previous [[$inst findITerm QN] getNet]
    set previous_inst $inst
  }

  # The path to scan_out starts at the new last flop, with its first cell
  # beside it.
  set head [dict get $tails $chain]
  if {[$head getNet] ne $previous} {
    lappend old_nets [$head getNet]
    $head disconnect
    $head connect $previous
    if {[string match *ITerm* $head]} {
      [$head getInst] setLocation {*}[$previous_inst getLocation]
    }
  }
}

# buffers and inverters left without loads
set removed 0
while {[llength $old_nets]} {
  set old_nets [lassign $old_nets net]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr loads
    }
  }
  set driver [driver_of $net]
  if {$loads > 0 || $driver eq "" || ![regexp {^(BUF|HB|INV|CKINV)} [[[$driver getInst] getMaster] getName]]} {
    continue
  }
  set inst [$driver getInst]
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  incr removed
  if {$input ne "NULL"} {
    lappend old_nets $input
  }
}

utl::info FLW 979 "scan chains ordered by leaf: $moved SI pins reconnected, $removed buffers removed,\
  [expr {$stitched - $chain_count}] links of which $same_leaf_after within one leaf net (stitched: $same_leaf_before)"

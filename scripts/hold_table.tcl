foreach library $::env(HOLD_TABLE_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_TABLE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(HOLD_TABLE_SPEF)
set ::clock_tree_built 1
read_sdc $::env(HOLD_TABLE_SDC)
set_propagated_clock [all_clocks]

set mode $::env(HOLD_TABLE_MODE)
set window $::env(HOLD_TABLE_WINDOW)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
if {$mode ni {func shift}} {
  utl::error FLW 993 "HOLD_TABLE_MODE is func or shift, not $mode"
}

set out [open $::env(HOLD_TABLE_OUT) w]
puts $out [join [list session $mode $::env(HOLD_TABLE_CORNER) $::env(HOLD_TABLE_DB) $::env(HOLD_TABLE_SPEF) \
  $::env(HOLD_TABLE_SDC)] "\t"]
puts $out "window\t$window"
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

# clock port behind a clock net, through buffers, inverters and the clock
# input of a gate
set trees {}
proc net_tree {net} {
  set name [$net getName]
  if {[dict exists $::trees $name]} {
    return [dict get $::trees $name]
  }
  set tree ""
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set tree [$bterm getName]
    }
  }
  if {$tree eq ""} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 994 "clock net $name has no driver"
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal]} {
        lappend inputs $iterm
      }
    }
    if {[llength $inputs] != 1} {
      set inputs [lmap iterm $inputs {
        if {[[$iterm getMTerm] getName] ne "CLK"} continue
        set iterm
      }]
    }
    if {[llength $inputs] != 1} {
      utl::error FLW 995 "clock net $name: [$driver getName] has no single clock input"
    }
    set tree [net_tree [[lindex $inputs 0] getNet]]
  }
  dict set ::trees $name $tree
  return $tree
}

proc pin_tree {pin} {
  set iterm [$::block findITerm [get_full_name $pin]]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    utl::error FLW 996 "clock pin [get_full_name $pin] is not connected"
  }
  string map {_clk ""} [net_tree [$iterm getNet]]
}

# the tree that launches from a register or memory output
proc launch_tree {pin} {
  if {[get_property $pin is_port]} {
    return port
  }
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  set clock_pin ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] in {"Reg Clk to Q" "Latch En to Q"}} {
      set clock_pin [$edge from_pin]
    }
  }
  $edges finish
  if {$clock_pin eq ""} {
    utl::error FLW 997 "startpoint [get_full_name $pin] has no clock pin"
  }
  pin_tree $clock_pin
}

# An output port is timed against the reference pin of its output delay,
# which is a register clock pin, so it is named by its side alone.
proc capture_tree {end} {
  if {[get_property [get_property $end endpoint] is_port]} {
    return port
  }
  set pin [get_property $end endpoint_clock_pin]
  if {$pin in {"" NULL}} {
    utl::error FLW 989 "endpoint [get_full_name [get_property $end endpoint]] has no clock pin"
  }
  pin_tree $pin
}

proc clock_name {clock} {
  if {$clock in {"" NULL}} {
    return none
  }
  get_name $clock
}

# Func pairs are named by clock. The shift mode has the one clock scan_clk,
# so its pairs are named by the trees of the launching and capturing pins.
proc pair_of {end} {
  if {$::mode eq "func"} {
    return "[clock_name [get_property $end startpoint_clock]]->[clock_name [get_property $end endpoint_clock]]"
  }
  return "scan_clk [launch_tree [get_property $end startpoint]]->[capture_tree $end]"
}

proc hold_ends {args} {
  find_timing_paths {*}$args -path_delay min -group_path_count 1000000 -endpoint_path_count 1
}

# worst hold of the session, and its endpoints, to show that the pairs
# cover every path
set worst ""
set unseen {}
foreach end [hold_ends] {
  dict set unseen [get_full_name [get_property $end endpoint]] 1
  if {$worst eq "" || [get_property $end slack] < [get_property $worst slack]} {
    set worst $end
  }
}
if {$worst eq ""} {
  utl::error FLW 998 "no hold path in the $mode mode"
}
puts $out [join [list worst [format %.3f [get_property $worst slack]] [get_full_name [get_property $worst startpoint]] \
  [get_full_name [get_property $worst endpoint]]] "\t"]

# every endpoint once for each launching clock or tree
set launches {}
if {$mode eq "func"} {
  foreach clock [all_clocks] {
    dict set launches [get_name $clock] $clock
  }
} else {
  dict set launches port [all_inputs -no_clocks]
  foreach pin [all_registers -clock_pins] {
    dict lappend launches [pin_tree $pin] $pin
  }
}
set pairs {}
set counts {}
foreach from [dict values $launches] {
  foreach end [hold_ends -from $from] {
    set pair [pair_of $end]
    set slack [get_property $end slack]
    set endpoint [get_full_name [get_property $end endpoint]]
    dict unset unseen $endpoint
    dict incr counts $pair
    if {![dict exists $pairs $pair] || $slack < [get_property [dict get $pairs $pair] slack]} {
      dict set pairs $pair $end
    }
    if {$slack < $window} {
      puts $out [join [list near $pair [format %.3f $slack] $endpoint] "\t"]
    }
  }
}
dict for {pair end} $pairs {
  puts $out [join [list pair $pair [dict get $counts $pair] [format %.3f [get_property $end slack]] \
    [get_full_name [get_property $end startpoint]] [get_full_name [get_property $end endpoint]]] "\t"]
}
puts $out [join [list unseen [dict size $unseen] [lindex [dict keys $unseen] 0]] "\t"]

# instances of the netlist before hold repair
set before {}
set list [open $::env(HOLD_TABLE_BEFORE)]
while {[gets $list line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "instance"} {
    dict set before [lindex $fields 1] 1
  }
}
close $list
if {![dict size $before]} {
  utl::error FLW 999 "$::env(HOLD_TABLE_BEFORE) lists no instance"
}

# The repair names each buffer that it inserts for hold holdN, in every
# stage. Other cells added since the netlist before hold repair are listed
# too, so that a hold cell under another name would show.
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  set hold [regexp {^hold\d+$} $name]
  set added [expr {![dict exists $before $name]}]
  if {!$hold && (!$added || [$master isBlock]
      || [regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]])} {
    continue
  }
  set area [format %.5f [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]]
  set row [list [expr {$hold ? "hold" : "added"}] $name [$master getName] $area [expr {$added ? 0 : 1}]]

  set cell [sta::db_to_sta_inst $inst]
  set worst_end ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach end [find_timing_paths -through $pin -path_delay min -group_path_count 1 -endpoint_path_count 1] {
      if {$worst_end eq "" || [get_property $end slack] < [get_property $worst_end slack]} {
        set worst_end $end
      }
    }
  }
  if {$worst_end eq ""} {
    lappend row none -
  } else {
    lappend row [pair_of $worst_end] [format %.3f [get_property $worst_end slack]]
  }
  puts $out [join $row "\t"]
}

puts $out "end"
close $out

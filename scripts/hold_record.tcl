foreach library $::env(HOLD_LIBS) {
  read_liberty $library
}
read_db $::env(HOLD_DB)

# the constraints time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(HOLD_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(HOLD_SPEF)] && $::env(HOLD_SPEF) ne ""} {
  read_spef $::env(HOLD_SPEF)
  set wires "spef $::env(HOLD_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

# instances of the netlist before hold repair
set before {}
set list [open $::env(HOLD_BEFORE)]
while {[gets $list line] >= 0} {
  set fields [split $line "\t"]
  if {[lindex $fields 0] eq "instance"} {
    dict set before [lindex $fields 1] 1
  }
}
close $list
if {[dict size $before] == 0} {
  error "$::env(HOLD_BEFORE) lists no instance"
}

set out [open $::env(HOLD_CELLS) w]
puts $out "design\t$::env(HOLD_DB)"
puts $out "before\t$::env(HOLD_BEFORE)"
puts $out "wires\t$wires"
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

# worst hold at the typical corner by capturing clock
foreach clock [all_clocks] {
  set path [find_timing_paths -path_delay min -path_group [get_name $clock] -group_path_count 1]
  if {[llength $path] == 0} {
    puts $out "typical_hold\t[get_name $clock]\tnone\t-"
  } else {
    puts $out [join [list typical_hold [get_name $clock] [format %.3f [get_property $path slack]] \
      [get_full_name [get_property $path endpoint]]] "\t"]
  }
}

# scan paths end at an SI pin or at a lockup latch, the only latches outside the clock gates
set latches {}
foreach cell [all_registers -level_sensitive -cells] {
  dict set latches [get_full_name $cell] 1
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  return [get_name $clock]
}

proc path_kind {path latches} {
  set start [get_property $path startpoint]
  set end [get_property $path endpoint]
  if {[get_property $end is_port]} {
    return [expr {[string match scan_out* [get_full_name $end]] ? "scan" : "port"}]
  }
  if {[get_property $start is_port] && [string match scan_in* [get_full_name $start]]} {
    return scan
  }
  set cell [get_cells -of_objects $end]
  if {[get_property [get_property $end liberty_port] name] eq "SI" || [dict exists $latches [get_full_name $cell]]} {
    return scan
  }
  if {[[[sta::sta_to_db_inst $cell] getMaster] isBlock]} {
    return macro
  }
  return register
}

# added cells, with the worst hold path through each buffer
set block [[[ord::get_db] getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set totals {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set role macro
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    set role physical
  } else {
    set role cell
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  dict set totals $role count [expr {[dict exists $totals $role count] ? [dict get $totals $role count] + 1 : 1}]
  dict set totals $role area [expr {([dict exists $totals $role area] ? [dict get $totals $role area] : 0.0) + $area}]
  set name [$inst getName]
  if {[dict exists $before $name]} continue

  set row [list added $name [$master getName] [format %.5f $area] $role]
  set buffer 0
  if {$role eq "cell"} {
    set cell [sta::db_to_sta_inst $inst]
    set buffer [get_property $cell is_buffer]
  }
  lappend row $buffer
  if {$buffer} {
    set input [get_pins -of_objects $cell -filter "direction == input"]
    set paths [find_timing_paths -through $input -path_delay min -group_path_count 1 -endpoint_path_count 1]
    set path [lindex [lsort -real -index 0 [lmap end $paths {list [get_property $end slack] $end}]] 0 1]
    if {$path eq ""} {
      lappend row none none untimed - - -
    } else {
      lappend row [clock_name [get_property $path startpoint_clock]] [clock_name [get_property $path endpoint_clock]] \
        [path_kind $path $latches] [format %.3f [get_property $path slack]] \
        [get_full_name [get_property $path startpoint]] [get_full_name [get_property $path endpoint]]
    }
  }
  puts $out [join $row "\t"]
}
dict for {role figures} $totals {
  puts $out [join [list total $role [dict get $figures count] [format %.3f [dict get $figures area]]] "\t"]
}

puts $out "end"
close $out

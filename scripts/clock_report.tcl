foreach library $::env(CLOCK_LIBS) {
  read_liberty $library
}
read_db $::env(CLOCK_DB)

# the constraints time the ports from the built tree
set ::clock_tree_built 1
read_sdc $::env(CLOCK_SDC)
set_propagated_clock [all_clocks]

source $::env(FLOW_HOME)/platforms/asap7/setRC.tcl
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set wires "spef $::env(CLOCK_SPEF)"
} else {
  estimate_parasitics -placement
  set wires "placement estimate"
}

set out [open $::env(CLOCK_SINKS) w]
puts $out "design\t$::env(CLOCK_DB)"
puts $out "wires\t$wires"

# clock periods, so that the units can be checked
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

# buffers and inverters of each tree
set tree {}
foreach cell [get_cells -filter "is_buffer || is_inverter"] {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    foreach clock [get_property $pin clocks] {
      dict set tree [get_name $clock] [get_full_name $cell] 1
    }
  }
}
dict for {clock cells} $tree {
  puts $out "tree\t$clock\t[dict size $cells]"
}

# Latency of one clock edge at a sink, late and early, from the source edge.
# A tree that inverts brings the other transition, so whichever is timed is taken.
proc edge_latency {pin clock edge} {
  sta::with_output_to_variable report {report_arrival -digits 3 $pin}
  set mark [expr {$edge eq "rise" ? "^" : "v"}]
  set found {}
  set head "([get_name $clock] $mark) "
  foreach line [split $report "\n"] {
    if {[string first $head $line] != 0} continue
    if {[regexp {r (\S+):(\S+) f (\S+):(\S+)$} $line -> rise_early rise_late fall_early fall_late]} {
      foreach {early late} [list $rise_early $rise_late $fall_early $fall_late] {
        if {[string is double -strict $early] && [string is double -strict $late]} {
          lappend found [list $early $late]
        }
      }
    }
  }
  if {[llength $found] == 0} {
    return {}
  }
  set shift 0.0
  if {$edge eq "fall"} {
    set shift [expr {[lindex [$clock waveform] 1] / [$clock period] * [get_property $clock period]}]
  }
  set early [tcl::mathfunc::min {*}[lmap pair $found {lindex $pair 0}]]
  set late [tcl::mathfunc::max {*}[lmap pair $found {lindex $pair 1}]]
  return [list [format %.3f [expr {$early - $shift}]] [format %.3f [expr {$late - $shift}]]]
}

# macro clock pins
set macro_pins {}
set macro_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend macro_cells {*}[get_cells -quiet -filter "ref_name == [$master getName]"]
    }
  }
}
foreach cell $macro_cells {
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![get_property $pin is_clock]} continue
    dict set macro_pins [get_full_name $pin] 1
    set clocks [get_property $pin clocks]
    if {[llength $clocks] != 1} {
      puts $out "unclocked\t[get_full_name $pin]\t[llength $clocks]"
      continue
    }
    set clock [lindex $clocks 0]
    set latency [edge_latency $pin $clock rise]
    if {$latency eq ""} {
      puts $out "unclocked\t[get_full_name $pin]\tno arrival"
      continue
    }
    puts $out [join [list sink [get_name $clock] macro rise [get_full_name $pin] [get_property $cell ref_name] {*}$latency] "\t"]
  }
}

# register clock pins, clock gates aside
foreach clock [all_clocks] {
  foreach edge {rise fall} {
    foreach pin [all_registers -${edge}_clock $clock -clock_pins] {
      set name [get_full_name $pin]
      if {[dict exists $macro_pins $name]} continue
      set cell [get_cells -of_objects $pin]
      if {[get_property $cell is_clock_gate]} continue
      set latency [edge_latency $pin $clock $edge]
      if {$latency eq ""} {
        puts $out "unclocked\t$name\tno arrival"
        continue
      }
      puts $out [join [list sink [get_name $clock] register $edge $name [get_property $cell ref_name] {*}$latency] "\t"]
    }
  }
}

puts $out "end"
close $out

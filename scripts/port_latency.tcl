foreach library $::env(LATENCY_LIBS) {
  read_liberty $library
}
foreach lef $::env(LATENCY_LEFS) {
  read_lef $lef
}
read_verilog $::env(LATENCY_NETLIST)
link_design $::env(LATENCY_TOP)
read_spef $::env(LATENCY_SPEF)

set ::clock_tree_built 1
read_sdc $::env(LATENCY_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(LATENCY_OUT) w]
puts $out "corner\t$::env(LATENCY_CORNER)"
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]\t[format %.3f [mean_clock_arrival [get_name $clock]]]"
}

# latency of the rising edge at a register clock pin, midway between early and late
proc rise_latency {pin clock} {
  sta::with_output_to_variable text {report_arrival -digits 3 $pin}
  set head "([get_name $clock] ^) r "
  set at [string first $head $text]
  if {$at < 0 || [scan [string range $text $at+[string length $head] end] %f:%f early late] != 2} {
    return {}
  }
  return [format %.3f [expr {($early + $late) / 2}]]
}

set clock_pins {}
foreach pin [all_registers -edge_triggered -clock_pins] {
  dict set clock_pins [get_full_name [get_cells -of_objects $pin]] $pin
}

# registers that take an input port or drive an output port, macros aside
foreach group $::env(LATENCY_GROUPS) {
  foreach direction {input output} {
    set ports [get_ports -quiet $group* -filter "direction == $direction"]
    if {![llength $ports]} continue
    if {$direction eq "input"} {
      set pins [get_fanout -from $ports -endpoints_only -flat]
    } else {
      set pins [get_fanin -to $ports -startpoints_only -flat]
    }
    set registers {}
    foreach pin $pins {
      if {[get_property $pin is_port]} continue
      set name [get_full_name [get_cells -of_objects $pin]]
      if {[dict exists $clock_pins $name]} {
        dict set registers $name [dict get $clock_pins $name]
      }
    }
    foreach {name pin} $registers {
      foreach clock [get_property $pin clocks] {
        set latency [rise_latency $pin $clock]
        if {$latency ne ""} {
          puts $out [join [list register $group $direction [get_name $clock] $name $latency] "\t"]
        }
      }
    }
    puts $out [join [list ports $group $direction [llength $ports] [dict size $registers]] "\t"]
  }
}
puts $out end
close $out

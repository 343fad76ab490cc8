foreach library $::env(STATIC_LIBS) {
  read_liberty $library
}
read_db $::env(STATIC_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(STATIC_SPEF)
set ::clock_tree_built 1
read_sdc $::env(STATIC_SDC)
set_propagated_clock [all_clocks]

set registers {}
foreach cell [all_registers -cells] {
  dict set registers [get_full_name $cell] 1
}

proc pin_name {pin} {
  return [get_property [get_property $pin liberty_port] name]
}

# The net of an output pin or port with the buffers and inverters behind
# it: its pins, the loads past the last buffer and the buffer count.
proc tree {start} {
  set pins {}
  set loads {}
  set buffers 0
  set pending [list [get_nets -of_objects $start]]
  while {[llength $pending]} {
    set pending [lassign $pending net]
    foreach pin [get_pins -of_objects $net] {
      lappend pins $pin
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set cell [get_cells -of_objects $pin]
      set lib_cell [get_property $cell liberty_cell]
      if {$lib_cell ne "" && ([get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter])} {
        incr buffers
        lappend pending [get_nets -of_objects [get_pins -of_objects $cell -filter "direction == output"]]
      } else {
        lappend loads $pin
      }
    }
  }
  list $pins $loads $buffers
}

# the one register that a net feeds through its D pin, scan inputs aside
proc next_register {start} {
  set found {}
  foreach load [lindex [tree $start] 1] {
    set name [pin_name $load]
    if {$name eq "SI"} {
      continue
    }
    set cell [get_cells -of_objects $load]
    if {$name ne "D" || ![dict exists $::registers [get_full_name $cell]]} {
      return ""
    }
    lappend found $cell
  }
  expr {[llength $found] == 1 ? [lindex $found 0] : ""}
}

proc register_output {cell} {
  lindex [get_pins -of_objects $cell -filter "direction == output"] 0
}

# Ports held by case analysis get it lifted, since the timer leaves a
# constant net without slew and sign-off still judges its pins.
set static {}
set free_inputs {}
foreach port [all_inputs -no_clocks] {
  if {[sta::pin_sim_logic_value [sta::get_port_pin $port]] in {0 1}} {
    unset_case_analysis $port
    dict set static [get_full_name $port] [sta::get_port_pin $port]
  } else {
    lappend free_inputs [sta::get_port_pin $port]
  }
}
set held_ports [dict size $static]
if {!$held_ports} {
  utl::error FLW 980 "no port held by case analysis in the $::env(STATIC_MODE) mode"
}

# Reset synchronizers: a port into the D pin of one register whose output
# feeds only the D pin of a second, and a synchronizer behind the output
# of another. The second register's output must reach many loads, which
# leaves out the pass-through pipeline.
set least_loads 32
set sources $free_inputs
while {[llength $sources]} {
  set sources [lassign $sources source]
  set first [next_register $source]
  if {$first eq ""} {
    continue
  }
  set second [next_register [register_output $first]]
  if {$second eq ""} {
    continue
  }
  set output [register_output $second]
  set loads [lindex [tree $output] 1]
  if {[llength $loads] < $least_loads || [dict exists $static [get_full_name $output]]} {
    continue
  }
  dict set static [get_full_name $output] $output
  foreach load $loads {
    if {[pin_name $load] eq "D"} {
      lappend sources [register_output [get_cells -of_objects $load]]
    }
  }
}

if {[dict size $static] == $held_ports} {
  utl::error FLW 982 "no reset synchronizer found"
}

set limit $::env(STATIC_LIMIT)
set report [open $::env(STATIC_REPORT) w]
puts $report [format "%-40s %6s %7s %8s  %s" "$::env(STATIC_MODE) mode, static net" loads buffers slew_ps "worst pin"]
set misses 0
dict for {name start} $static {
  lassign [tree $start] pins loads buffers
  set worst -1.0
  set worst_pin none
  foreach pin $pins {
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set slew [expr {max([get_property $pin slew_max_rise], [get_property $pin slew_max_fall])}]
    if {$slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  if {$worst < 0} {
    set verdict "no input pin"
    incr misses
  } elseif {$worst > $limit} {
    set verdict "over $limit"
    incr misses
  } else {
    set verdict "within $limit"
  }
  puts $report [format "%-40s %6d %7d %8.1f  %s (%s)" $name [llength $loads] $buffers $worst $worst_pin $verdict]
}
close $report
if {$misses} {
  utl::error FLW 981 "$misses static nets over the $limit ps slew limit in the $::env(STATIC_MODE) mode"
}

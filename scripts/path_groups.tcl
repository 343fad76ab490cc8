foreach library $::env(PATHS_LIBS) {
  read_liberty $library
}
read_db $::env(PATHS_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(PATHS_SPEF)
set ::clock_tree_built 1
read_sdc $::env(PATHS_SDC)
set_propagated_clock [all_clocks]

set mode $::env(PATHS_MODE)
set check $::env(PATHS_CHECK)
set side [dict get {setup max hold min} $check]

# memories and registers
set memory_masters {fakeram7_256x256 fakeram_256x64 fakeregfile_64x64}
set memories {}
set registers {}
set memory_names {}
set register_names {}
foreach cell [all_registers -cells] {
  if {[get_property $cell ref_name] in $memory_masters} {
    lappend memories $cell
    dict set memory_names [get_full_name $cell] 1
  } else {
    lappend registers $cell
    dict set register_names [get_full_name $cell] 1
  }
}
if {![llength $memories]} {
  utl::error FLW 990 "no instance of $memory_masters in $::env(PATHS_DB)"
}
set register_clocks {}
foreach pin [all_registers -clock_pins] {
  dict set register_clocks [get_full_name [get_cells -of_objects $pin]] $pin
}

# Early and late arrival at a clock pin of the rising source edge of its
# clock, whichever transition the tree brings there.
proc clock_arrival {pin} {
  sta::with_output_to_variable report {report_arrival -digits 3 $pin}
  foreach line [split $report "\n"] {
    if {[regexp {^\((\S+) \^\) r (\S+):(\S+) f (\S+):(\S+)$} $line -> clock rise_early rise_late fall_early fall_late]} {
      if {[string is double -strict $rise_late]} {
        return [list $clock $rise_early $rise_late]
      }
      if {[string is double -strict $fall_late]} {
        return [list $clock $fall_early $fall_late]
      }
    }
  }
  return {}
}

# the clock pin that launches a register or memory output
proc launch_pin {pin} {
  set vertex [lindex [$pin vertices] 0]
  set edges [$vertex in_edge_iterator]
  set found ""
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] eq "Reg Clk to Q"} {
      set found [$edge from_pin]
    }
  }
  $edges finish
  return $found
}

# clock arrival at the launching pin, late for setup and early for hold
proc launch_arrival {start} {
  set clock_pin [launch_pin $start]
  if {$clock_pin eq ""} {
    return ""
  }
  set arrival [clock_arrival $clock_pin]
  if {![llength $arrival]} {
    return ""
  }
  lindex $arrival [expr {$::side eq "max" ? 2 : 1}]
}

# A query returns the worst ends of each of the timer's path groups, so the
# worst of one class is among them.
proc worst {class args} {
  set kept {}
  foreach end [find_timing_paths {*}$args -path_delay $::side -group_path_count 5 -endpoint_path_count 1] {
    set bounded [$end is_path_delay]
    set start [get_property $end startpoint]
    set from_port [$start is_top_level_port]
    switch $class {
      timed { set keep [expr {!$bounded}] }
      from_register { set keep [expr {$bounded && !$from_port}] }
      from_port { set keep [expr {$bounded && $from_port}] }
    }
    if {$keep} {
      lappend kept [list [get_property $end slack] $end]
    }
  }
  lmap item [lrange [lsort -real -index 0 $kept] 0 4] { lindex $item 1 }
}

set inputs [all_inputs -no_clocks]
set outputs [all_outputs]
set sequential [concat $registers $memories]
set groups [dict create \
  in2reg [worst timed -from $inputs -to $registers] \
  reg2reg [worst timed -from $registers -to $registers] \
  reg2mem [worst timed -from $registers -to $memories] \
  mem2reg [worst timed -from $memories -to $registers] \
  reg2out [worst timed -from $registers -to $outputs] \
  delay_register [worst from_register -from $sequential -to $sequential] \
  delay_port [worst from_port -from $inputs]]

set out [open $::env(PATHS_OUT) w]
puts $out "session\t$mode\t$check\t$::env(PATHS_CORNER)\t$::env(PATHS_DB)"
dict for {group ends} $groups {
  puts $out "group\t$group\t[llength $ends]"
  foreach end $ends {
    set start [get_property $end startpoint]
    set launch ""
    set capture ""
    if {$group in {reg2mem mem2reg}} {
      set launch [launch_arrival $start]
      set capture [format %.3f [expr {[$end target_clk_delay] * 1e12}]]
    }
    puts $out [join [list path $group [$end path_group_name] [format %.1f [get_property $end slack]] \
      [get_full_name $start] [get_full_name [get_property $end endpoint]] $launch $capture] "\t"]
  }
}

# registers in the fan-in of some pins, through buffers and logic
proc feeders {pins} {
  set found {}
  set seen {}
  set pending $pins
  while {[llength $pending]} {
    set pending [lassign $pending pin]
    set net [get_nets -quiet -of_objects $pin]
    if {$net eq ""} {
      continue
    }
    foreach driver [get_pins -quiet -of_objects $net -filter "direction == output"] {
      set name [get_full_name $driver]
      if {[dict exists $seen $name]} {
        continue
      }
      dict set seen $name 1
      set cell [get_cells -of_objects $driver]
      set cell_name [get_full_name $cell]
      if {[dict exists $::register_names $cell_name]} {
        dict set found $cell_name 1
      } elseif {![dict exists $::memory_names $cell_name]} {
        lappend pending {*}[get_pins -of_objects $cell -filter "direction == input"]
      }
    }
  }
  dict keys $found
}

proc worst_slack_of {ends} {
  set slacks [lmap end $ends { get_property $end slack }]
  if {![llength $slacks]} {
    return ""
  }
  format %.1f [tcl::mathfunc::min {*}$slacks]
}

# Each memory clock pin against the registers that feed the inputs it
# samples. The timing checks of the memory view tie each input to its clock.
set unmatched {}
foreach memory $memories {
  set clock_pins 0
  foreach clock_pin [get_pins -of_objects $memory -filter "direction == input"] {
    set sampled {}
    set edges [[lindex [$clock_pin vertices] 0] out_edge_iterator]
    while {[$edges has_next]} {
      set edge [$edges next]
      if {[$edge role] eq "setup"} {
        lappend sampled [$edge to_pin]
      }
    }
    $edges finish
    if {![llength $sampled]} {
      continue
    }
    incr clock_pins
    set name [get_full_name $clock_pin]
    lassign [clock_arrival $clock_pin] clock early late
    set arrivals {}
    foreach register [feeders $sampled] {
      lassign [clock_arrival [dict get $register_clocks $register]] feeder_clock feeder_early feeder_late
      if {$feeder_clock eq $clock} {
        lappend arrivals $feeder_late
      }
    }
    if {$clock eq "" || ![llength $arrivals]} {
      lappend unmatched $name
      continue
    }
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set into [worst_slack_of [worst timed -from $registers -to $sampled]]
    set out_of [worst_slack_of [worst timed -from $clock_pin -to $registers]]
    puts $out [join [list memory_clock $name [get_property $memory ref_name] $clock $late [llength $arrivals] \
      [format %.3f $mean] $into $out_of] "\t"]
  }
  if {!$clock_pins} {
    lappend unmatched [get_full_name $memory]
  }
}
puts $out "end"
close $out

# The paths under set_max_delay have no hold check, and the shift mode has
# none of them.
set expected [dict get {
  func,setup {in2reg reg2reg reg2mem mem2reg reg2out delay_register delay_port}
  func,hold {in2reg reg2reg reg2mem mem2reg reg2out}
  shift,setup {in2reg reg2reg reg2mem mem2reg reg2out}
  shift,hold {in2reg reg2reg reg2mem mem2reg reg2out}
} $mode,$check]
set empty {}
foreach group $expected {
  if {![llength [dict get $groups $group]]} {
    lappend empty $group
  }
}
if {[llength $unmatched]} {
  utl::error FLW 991 "memories or memory clock pins without a clock or without feeding registers: $unmatched"
}
if {[llength $empty]} {
  utl::error FLW 992 "no $check path in the $mode mode for: $empty"
}

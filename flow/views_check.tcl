set part $::env(VIEWS_PART)
set dir $::env(VIEWS_DIR)
set top $::env(VIEWS_TOP)

# corners in order, slowest first
if {$part eq "compare"} {
  set report [open [file join $dir check compare.rpt] w]
  puts $report [format "%-10s %-12s %10s %10s" corner port late_ps early_ps]
  set previous {}
  foreach corner $::env(VIEWS_CORNERS) {
    set file [open [file join $dir check model_$corner.rpt]]
    lassign [split [string trim [read $file]]] port late early
    close $file
    if {![string is double -strict $late] || ![string is double -strict $early]} {
      error "check/model_$corner.rpt holds no clock-to-output"
    }
    puts $report [format "%-10s %-12s %10.1f %10.1f" $corner $port $late $early]
    if {$previous ne ""} {
      lassign $previous faster_corner faster_late faster_early
      if {$late >= $faster_late || $early >= $faster_early} {
        close $report
        error "$port: the $corner view is no faster than the $faster_corner view"
      }
    }
    set previous [list $corner $late $early]
  }
  close $report
  exit
}

# netlist, parasitics and constraints of one mode and corner
if {$part eq "netlist"} {
  set mode $::env(VIEWS_MODE)
  set corner $::env(VIEWS_CORNER)
  foreach lef $::env(VIEWS_CELL_LEFS) {
    read_lef $lef
  }
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog [file join $dir $top.v]
  link_design $top
  read_spef [file join $dir ${top}_$corner.spef]
  set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
  read_sdc [file join $dir ${top}_$mode.sdc]
  if {$::clock_tree_built} {
    set_propagated_clock [all_clocks]
  }

  # drivers of loaded nets without parasitics
  # Unused outputs (the carry of a full adder, a spare tie cell) have no wire,
  # so only nets with a load count.
  with_output_to_variable text { report_parasitic_annotation -report_unannotated }
  if {![regexp {unannotated drivers\.\n(.*)Found \d+ partially} $text -> listed]} {
    error "no list of unannotated drivers in: $text"
  }
  set unannotated {}
  foreach name [split [string trim $listed] \n] {
    set name [string trim $name]
    set driver [concat [get_pins -quiet $name] [get_ports -quiet $name]]
    if {[llength $driver] != 1} {
      error "unannotated driver $name not found in $top.v"
    }
    set net [get_nets -quiet -of_objects $driver]
    if {$net in {{} NULL}} {
      continue
    }
    set loads [concat [get_pins -quiet -of_objects $net -filter "direction == input"] \
      [get_ports -quiet -of_objects $net -filter "direction == output"]]
    if {[llength $loads]} {
      lappend unannotated $name
    }
  }

  # Placement estimates leave out some nets, so only routed parasitics
  # must cover every load.
  if {$::env(VIEWS_WIRES) ni {routed placed}} {
    error "VIEWS_WIRES is routed or placed, not $::env(VIEWS_WIRES)"
  }
  if {$::env(VIEWS_WIRES) eq "routed" && [llength $unannotated]} {
    error "${top}_$corner.spef leaves [llength $unannotated] loaded nets of $top.v without parasitics,\
      such as the one driven by [lindex $unannotated 0]"
  }

  report_checks -path_delay min_max -digits 1
  set file [open [file join $dir check netlist_${mode}_$corner.rpt] w]
  puts $file [format "%-6s %-8s unannotated %5d setup %8.1f hold %8.1f" $mode $corner [llength $unannotated] \
    [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::worst_slack_cmd min]]]
  close $file
  exit
}

# abstract and timing view of one corner
set corner $::env(VIEWS_CORNER)
read_lef $::env(VIEWS_TECH_LEF)
read_lef [file join $dir $top.lef]
read_liberty [file join $dir ${top}_$corner.lib]

# pins of the abstract against the timing view
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
  error "$top.lef has no macro $top"
}
set lef_pins {}
foreach mterm [$master getMTerms] {
  if {[$mterm getSigType] ni {POWER GROUND}} {
    lappend lef_pins [$mterm getName]
  }
}
set lib_pins [lmap pin [get_lib_pins $top/*] { get_name $pin }]
if {![llength $lib_pins]} {
  error "${top}_$corner.lib has no cell $top"
}
set only_lef {}
foreach pin $lef_pins {
  if {$pin ni $lib_pins} {
    lappend only_lef $pin
  }
}
set only_lib {}
foreach pin $lib_pins {
  if {$pin ni $lef_pins} {
    lappend only_lib $pin
  }
}
if {[llength $only_lef] || [llength $only_lib]} {
  error "pins only in the abstract: [lrange $only_lef 0 9]; only in the timing view: [lrange $only_lib 0 9]"
}
puts "$top: [llength $lef_pins] signal pins in the abstract and in the timing view,\
  outline [expr {[$master getWidth] / 1000.0}] x [expr {[$master getHeight] / 1000.0}] um"

# clock-to-output of desc_ready, timed in a shell around the model
set shell [file join $dir check shell_$corner.v]
set file [open $shell w]
puts $file "module views_shell (core_clk, desc_ready);"
puts $file "  input core_clk;"
puts $file "  output desc_ready;"
puts $file "  $top block (.core_clk(core_clk), .desc_ready(desc_ready));"
puts $file "endmodule"
close $file
read_verilog $shell
link_design views_shell

# The clock is propagated as at a top after its tree. An ideal clock there
# takes the model's insertion delay off the arrival.
create_clock -name core_clk -period 941 [get_ports core_clk]
set_propagated_clock [get_clocks core_clk]
set_output_delay 0 -clock core_clk [get_ports desc_ready]
set arrival {}
foreach side {max min} {
  set path [find_timing_paths -path_delay $side -to [get_ports desc_ready]]
  if {![llength $path]} {
    error "no path from core_clk to desc_ready in the $corner view"
  }
  lappend arrival [sta::time_sta_ui [$path data_arrival_time]]
}
report_checks -path_delay min_max -to [get_ports desc_ready] -digits 1

set file [open [file join $dir check model_$corner.rpt] w]
puts $file "desc_ready $arrival"
close $file

# chains by leaf net, then the test enable trees
source [file join [file dirname [info script]] scan_reorder.tcl]
source [file join [file dirname [info script]] test_trees.tcl]

set block [ord::get_db_block]
set report [file join $::env(REPORTS_DIR) 4_clock_finish.rpt]
set delay_cell BUFx4f_ASAP7_75t_SL
set clocks {core_clk fab_clk link_clk}
estimate_parasitics -placement

proc register_mean {clock} {
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {[get_property [get_property $pin instance] is_macro]} {
      continue
    }
    set total [expr {$total + [get_property $pin arrival_max_rise]}]
    incr count
  }
  if {$count == 0} {
    utl::error FLW 940 "$clock reaches no register"
  }
  return [expr {$total / $count}]
}

# The fab tree is shallower than the core tree. Buffers after the fab_clk
# port bring its registers to the core mean, since core-to-fab paths are
# ordinary synchronous paths with 8 ps of hold uncertainty.
set offset [expr {[register_mean core_clk] - [register_mean fab_clk]}]
set delays 0
while {$offset > 8.0 && $delays < 30} {
  set port_net [[$block findBTerm fab_clk] getNet]
  set delay [insert_buffer -buffer_cell $delay_cell -net [$port_net getName] \
    -buffer_name fab_clock_delay -net_name fab_clock_delayed]
  set_dont_touch $delay
  estimate_parasitics -placement
  set offset [expr {[register_mean core_clk] - [register_mean fab_clk]}]
  incr delays
}
utl::info FLW 941 "fab tree: $delays delay buffers, core mean minus fab mean [format %.1f $offset] ps"
detailed_placement
estimate_parasitics -placement

proc memory_clock_pins {block} {
  set pins {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getName] in {clk rclk wclk}} {
        lappend pins $iterm
      }
    }
  }
  return $pins
}

proc pin_lead {iterm means} {
  set pin [get_pins [$iterm getName]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  expr {[dict get $means $clock] - [get_property $pin arrival_max_rise]}
}

# The gate that drives a memory pin alone, through the buffers that the
# tree builder may have put after it.
proc own_gate {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 8} {incr depth} {
    if {[llength [$net getITerms]] != 2 || [llength [$net getBTerms]] > 0} {
      return ""
    }
    set driver ""
    foreach other [$net getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      return $driver
    }
    if {![string match BUF* $master]} {
      return ""
    }
    set net [[$driver findITerm A] getNet]
  }
  return ""
}

# A memory pin behind a gate of its own must lie between 55 ps ahead of its
# domain's register mean and 10 ps behind it. A pin too far ahead gets delay
# buffers after its gate. A pin too far behind has its gate taken one tree
# level up, onto the input of the buffer that drove it. Pins that share a
# leaf with registers are left to the correction on the routed database.
set lead_limit 55.0
set lag_limit 10.0
foreach clock $clocks {
  dict set means $clock [register_mean $clock]
}
set memory_delays 0
set gates_raised 0
foreach iterm [memory_clock_pins $block] {
  set gate [own_gate $iterm]
  if {$gate eq ""} {
    continue
  }
  set lead [pin_lead $iterm $means]
  for {set step 0} {$lead > $lead_limit && $step < 4} {incr step} {
    set delay [insert_buffer -buffer_cell $delay_cell -net [[$iterm getNet] getName] \
      -buffer_name memory_clock_delay -net_name memory_clock_delayed]
    set_dont_touch $delay
    estimate_parasitics -placement
    set lead [pin_lead $iterm $means]
    incr memory_delays
  }
  if {$lead < -$lag_limit} {
    set clock_pin [$gate findITerm CLK]
    set driver ""
    foreach other [[$clock_pin getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      $clock_pin disconnect
      $clock_pin connect [[$driver findITerm A] getNet]
      estimate_parasitics -placement
      incr gates_raised
    }
  }
}
utl::info FLW 942 "memory clock pins: $memory_delays delay buffers after their gates, $gates_raised gates raised one level"
detailed_placement
estimate_parasitics -placement

# Port budgets count from the mean register arrival, so the constraints are
# read again now that the tree exists.
set ::clock_tree_built 1
source $::env(FLOW_SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

orfs_write_db [file join $::env(RESULTS_DIR) 4_1_pre_setup.odb]
repair_timing_helper -setup {*}$::env(TREE_SETUP_ARGS)
orfs_write_db [file join $::env(RESULTS_DIR) 4_1_pre_hold.odb]
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing_helper -hold
set_dont_use $::env(HOLD_DELAY_CELLS)
detailed_placement
estimate_parasitics -placement

# register means and memory clock pins
sta::redirect_file_begin $report
puts "clock      register_mean_ps"
foreach clock $clocks {
  dict set means $clock [register_mean $clock]
  puts [format "%-10s %8.1f" $clock [dict get $means $clock]]
}
puts ""
puts "memory clock pin                           clock      arrival_ps  lead_ps  band"
set outside 0
foreach iterm [memory_clock_pins $block] {
  set pin [get_pins [$iterm getName]]
  set clock [get_name [lindex [get_property $pin clocks] 0]]
  set arrival [get_property $pin arrival_max_rise]
  set lead [expr {[dict get $means $clock] - $arrival}]
  set band [expr {$lead <= $lead_limit && $lead >= -$lag_limit ? "within" : "outside"}]
  if {$band eq "outside"} {
    incr outside
  }
  puts [format "%-42s %-10s %8.1f %8.1f  %s" [$iterm getName] $clock $arrival $lead $band]
}
puts "$outside memory clock pins outside the band"
puts ""
report_clock_latency
report_worst_slack -max
report_worst_slack -min
sta::redirect_file_end

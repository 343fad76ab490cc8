set report [file join $::env(REPORTS_DIR) 3_place_timing.rpt]
set clocks {core_clk fab_clk link_clk}

# setup at the slow corner by path group, crossings in their own
sta::redirect_file_begin $report
puts "group          wns_ps     tns_ps  failing"
foreach group [concat $clocks [list "path delay"]] {
  set ends [find_timing_paths -path_delay max -corner slow -path_group [list $group] \
    -group_path_count 100000 -endpoint_path_count 1 -slack_max 1e9]
  set worst ""
  set total 0.0
  set failing 0
  foreach path $ends {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
      incr failing
    }
  }
  puts [format "%-12s %8.1f %10.1f %8d" $group $worst $total $failing]
}
puts ""

# worst paths
foreach clock $clocks {
  report_checks -path_delay max -corner slow -path_group $clock -group_path_count 3 \
    -fields {fanout cap slew} -digits 1
}
sta::redirect_file_end

# every supply shape and pin joined to its net; the check stops the flow otherwise
source [file join [file dirname [info script]] layer_rc.tcl]
foreach net {VDD VSS} {
  check_power_grid -net $net
}

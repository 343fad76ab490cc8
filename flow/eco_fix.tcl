# Two fixes on the routed database ahead of the hold repair, so that the
# placement and the trees stay as the flow built them.
set started [clock seconds]
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set touched {}
set added {}
set touched_cells {}
global_route -start_incremental

# A chain's last flop also drives scan_out. The first stage of a
# synchronizer and a register that launches a crossing (Gray pointers,
# handshake levels, held destination and records) must reach flops alone,
# and the placement order can leave one at a chain's end, as it did with
# port[4].link.read_pointer_gray[6] in route_8's first build. The nearest
# other flop of the chain is then moved to its end. Only three scan pins
# change and no cell moves.
set chain_end_avoid {(?:\.capture|_gray|\.(?:connected|flush_ack|open_ack|open_rejected|close_request|flush_request|open_request|destination|frame_records))(?:\[\d+\])*\$}

# Follows a scan net back through buffers to the flop that drives it, and
# returns the flop and the pin or port on that flop's own output net that
# leads to where the walk began. The head stays behind the first buffer that
# also drives other loads, so that moving it moves the port's path alone.
proc scan_source {net head exclusive} {
  for {set depth 0} {$depth < 16} {incr depth} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      utl::error FLW 963 "scan net [$net getName] has no driver"
    }
    if {![string match BUF* [[$driver getMaster] getName]]} {
      return [list $driver $head]
    }
    set output [[$driver findITerm Y] getNet]
    if {[llength [$output getITerms]] + [llength [$output getBTerms]] != 2} {
      set exclusive 0
    }
    if {$exclusive} {
      set head [$driver findITerm A]
    }
    set net [[$driver findITerm A] getNet]
  }
  utl::error FLW 964 "scan net [$net getName] is buffered too deep"
}

for {set chain 0} {$chain < 16} {incr chain} {
  set port [$block findBTerm scan_out\[$chain\]]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    utl::error FLW 965 "scan_out\[$chain\] is missing or unconnected"
  }
  lassign [scan_source [$port getNet] $port 1] inst head
  set tail {}
  while {[regexp -- $chain_end_avoid [string map {\\ {}} [$inst getName]]]} {
    lappend tail $inst
    set si [$inst findITerm SI]
    set inst [lindex [scan_source [$si getNet] $si 0] 0]
  }
  if {![llength $tail]} {
    continue
  }
  if {[$inst findITerm SI] eq "NULL"} {
    utl::error FLW 966 "chain $chain: [$inst getName] before its last flops is no scan flop"
  }
  set last [lindex $tail 0]
  set next [lindex $tail end]
  set inst_in [[$inst findITerm SI] getNet]
  set inst_out [[$inst findITerm QN] getNet]
  foreach net [list $inst_in $inst_out [[$last findITerm QN] getNet] [[$next findITerm SI] getNet] [$head getNet]] {
    dict set touched [$net getName] $net
  }
  [$next findITerm SI] disconnect
  [$next findITerm SI] connect $inst_in
  [$inst findITerm SI] disconnect
  [$inst findITerm SI] connect [[$last findITerm QN] getNet]
  $head disconnect
  $head connect $inst_out
  utl::info FLW 962 "chain $chain: [$inst getName] moved to the end, behind [llength $tail] flop(s) that launch crossings"
}

# A few gated branches of the tree come out later than the insertion limit,
# where a gate stands far from its registers and a small buffer drives the
# long wire to them. Each buffer between such a register and its gate is
# taken one size up, and this is repeated until every register of the clock
# is within the aim or no buffer is left to size. The hold repair after this
# covers the earlier arrivals.
set insertion_aim $::env(ECO_INSERTION_AIM)
set buffer_sizes {BUFx8 BUFx12f BUFx16f BUFx24}
for {set round 0} {$round < 4} {incr round} {
  set resized 0
  foreach clock {core_clk fab_clk link_clk} {
    foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
      if {[get_property $pin arrival_max_rise] <= $insertion_aim} {
        continue
      }
      set load $pin
      for {set depth 0} {$depth < 6} {incr depth} {
        set driver [get_pins -quiet -of_objects [get_nets -of_objects $load] -filter "direction == output"]
        if {[llength $driver] != 1} {
          break
        }
        set inst [get_property $driver instance]
        set master [get_property $inst ref_name]
        if {![regexp {^(BUFx\w+?)_(ASAP7_75t_\w+)$} $master -> size flavor]} {
          break
        }
        set index [lsearch -exact $buffer_sizes $size]
        if {$index >= 0 && $index < [llength $buffer_sizes] - 1 && ![dict exists $touched_cells [get_full_name $inst] $round]} {
          replace_cell $inst [lindex $buffer_sizes [expr {$index + 1}]]_$flavor
          dict set touched_cells [get_full_name $inst] $round 1
          lappend added $inst
          foreach net [get_nets -of_objects [get_pins -of_objects $inst]] {
            dict set touched [get_full_name $net] [$block findNet [get_full_name $net]]
          }
          incr resized
        }
        set load [get_pins -of_objects $inst -filter "direction == input"]
      }
    }
  }
  utl::info FLW 985 "late clock leaves, round $round: $resized buffer(s) sized up"
  if {!$resized} {
    break
  }
}
foreach clock {core_clk fab_clk link_clk} {
  set latest 0.0
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    set latest [expr {max($latest, [get_property $pin arrival_max_rise])}]
  }
  utl::info FLW 986 "$clock: latest register [format %.1f $latest] ps against the aim of $insertion_aim ps"
}

# The memory clock pins are clocked ahead of their registers by a clock tree
# path in the tree stage's copies of their views. Where that lead and the
# spread of the registers together pass the skew limit, which counts the
# memory pins, the earliest pins get delay buffers of 20 to 30 ps each, until
# they lie within the aim below the domain's latest register, and only as
# many as keep them ahead of the register mean. The hold repair after this
# covers their inputs.
set aim $::env(ECO_SKEW_AIM)
set delay_cell BUFx4f_ASAP7_75t_SL
set step 20.0
set longest_step 30.0
set memory_cells {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    if {[$master isBlock]} {
      lappend memory_cells {*}[get_cells -quiet -filter "ref_name == [$master getName]"]
    }
  }
}
foreach clock {core_clk link_clk} {
  set latest 0.0
  set total 0.0
  set count 0
  foreach pin [all_registers -clock_pins -clock $clock -edge_triggered] {
    if {![get_property [get_property $pin instance] is_macro]} {
      set arrival [get_property $pin arrival_max_rise]
      set latest [expr {max($latest, $arrival)}]
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set mean [expr {$total / $count}]
  set memory_pins {}
  foreach cell $memory_cells {
    foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
      if {[get_property $pin is_clock] && [get_name [get_property $pin clocks]] eq $clock} {
        lappend memory_pins $pin
      }
    }
  }
  utl::info FLW 984 "$clock: register mean [format %.1f $mean] ps, latest [format %.1f $latest] ps,\
    [llength $memory_pins] memory clock pins"
  foreach pin $memory_pins {
    set arrival [get_property $pin arrival_max_rise]
    set count [expr {min(int(ceil(($latest - $aim - $arrival) / $step)),
      int(floor(($mean - 2.0 - $arrival) / $longest_step)))}]
    # A memory pin behind a clock gate of its own is delayed at the gate's
    # clock pin, since a delay cell between the gate and the 25 fF memory pin
    # adds twice its planned step.
    set target $pin
    set driver [get_pins -quiet -of_objects [get_property $pin net] -filter "direction == output"]
    if {[llength $driver] == 1} {
      set gate [get_property $driver instance]
      if {[string match ICG* [get_property $gate ref_name]]} {
        set target [get_pins -of_objects $gate -filter "lib_pin_name == CLK"]
      }
    }
    for {set n 0} {$n < $count} {incr n} {
      set net [get_property $target net]
      dict set touched [get_full_name $net] [$block findNet [get_full_name $net]]
      set buffer [insert_buffer -buffer_cell $delay_cell -load_pins [list [get_full_name $target]] \
        -buffer_name memory_clock_delay -net_name memory_clock_delayed]
      set_dont_touch $buffer
      lappend added $buffer
    }
    if {$count > 0} {
      utl::info FLW 980 "[get_full_name $pin]: $count delay buffer(s), [format %.1f $arrival] ps against\
        [format %.1f $latest] ps at the latest register of $clock"
    }
  }
}

if {![dict size $touched]} {
  file copy -force $::env(ECO_DB) $::env(ECO_OUT)
  utl::info FLW 981 "nothing to change, database passed on unchanged"
  exit
}

# the new buffers are legalized with every other cell held
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers
set held {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
foreach buffer $added {
  set inst [$block findInst [get_full_name $buffer]]
  $inst setPlacementStatus PLACED
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
detailed_placement
foreach inst $held {
  if {[$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 982 "[llength $added] delay buffers, [dict size $touched] nets to route again"
global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement [dict keys $fillers]
check_placement
global_connect
write_db $::env(ECO_OUT)
utl::info FLW 983 "scan chain ends and memory clock pins on the routed database: [expr {[clock seconds] - $started}] s"

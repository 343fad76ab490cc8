set side $::env(VIEWS_COMPARE_SIDE)
set corner $::env(VIEWS_CORNER)
set top $::env(VIEWS_TOP)
set dir $::env(VIEWS_DIR)
set out $::env(VIEWS_COMPARE_OUT)

# flat netlist with its parasitics, or the corner's model in a shell
if {$side eq "flat"} {
  foreach lib $::env(VIEWS_LIBS) {
    read_liberty $lib
  }
  read_verilog [file join $dir $top.v]
  link_design $top
  read_spef [file join $dir ${top}_$corner.spef]
} elseif {$side eq "model"} {
  set model $::env(VIEWS_COMPARE_MODEL)
  read_liberty $model
  set lib_pins [get_lib_pins -quiet $top/*]
  if {![llength $lib_pins]} {
    error "$model has no cell $top"
  }

  # The shell carries the model's pins as its own ports, with the buses
  # declared as in the flat netlist.
  set directions {}
  set bits {}
  foreach pin $lib_pins {
    if {[$pin is_bus]} {
      continue
    }
    set name [get_name $pin]
    set bit {}
    regexp {^(\w+)\[(\d+)\]$} $name -> name bit
    dict set directions $name [get_property $pin direction]
    dict lappend bits $name {*}$bit
  }
  set shell [file join [file dirname $out] shell_$corner.v]
  set file [open $shell w]
  puts $file "module views_shell ([join [dict keys $directions] {, }]);"
  dict for {name direction} $directions {
    set range [dict get $bits $name]
    if {[llength $range]} {
      puts $file "  $direction \[[tcl::mathfunc::max {*}$range]:[tcl::mathfunc::min {*}$range]\] $name;"
    } else {
      puts $file "  $direction $name;"
    }
  }
  set connections [lmap name [dict keys $directions] { string cat . $name ( $name ) }]
  puts $file "  $top block ([join $connections {, }]);"
  puts $file "endmodule"
  close $file
  read_verilog $shell
  link_design views_shell
} else {
  error "VIEWS_COMPARE_SIDE is flat or model, not $side"
}

# The port budgets are taken from the ideal clock edge on both sides. A model
# has no registers to take a mean clock arrival from, and its arcs already
# hold the insertion delay of the block's tree.
set ::clock_tree_built 0
read_sdc $::env(VIEWS_SDC)
set_propagated_clock [all_clocks]

# The derates of the SDC stay on for the model. Its clock-to-output arcs were
# written without them, while its setup and hold arcs hold them already and
# take no cell-delay derate.

# worst slack of every port, from an input or to an output
set file [open $out.tmp w]
puts $file [format "%-24s %-6s %10s %10s" port dir setup_ps hold_ps]
foreach port [get_ports *] {
  set name [get_full_name $port]
  set direction [get_property $port direction]
  if {$direction eq "input"} {
    set through -from
  } else {
    set through -to
  }
  set slacks {}
  foreach check {max min} {
    set worst ""
    foreach path [find_timing_paths -path_delay $check $through $port] {
      set slack [sta::time_sta_ui [$path slack]]
      if {$worst eq "" || $slack < $worst} {
        set worst $slack
      }
    }
    if {$worst eq ""} {
      lappend slacks -
    } else {
      lappend slacks [format %.2f $worst]
    }
  }
  puts $file [format "%-24s %-6s %10s %10s" $name $direction {*}$slacks]
}
close $file
file rename -force $out.tmp $out

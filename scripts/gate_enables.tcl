foreach library $::env(ENABLES_LIBS) {
  read_liberty $library
}
read_db $::env(ENABLES_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
read_spef $::env(ENABLES_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ENABLES_SDC)
set_propagated_clock [all_clocks]

set out [open $::env(ENABLES_OUT) w]
puts $out "session\t$::env(ENABLES_CORNER)\t$::env(ENABLES_DB)\t$::env(ENABLES_SPEF)\t$::env(ENABLES_SDC)"
foreach clock [all_clocks] {
  puts $out "clock\t[get_name $clock]\t[get_property $clock period]"
}

proc clock_name {clock} {
  if {$clock eq "" || $clock eq "NULL"} {
    return none
  }
  get_name $clock
}

# worst setup path into each gate's enable, with the gate's own clock arrival
set gates [get_cells -filter "is_clock_gate"]
if {![llength $gates]} {
  utl::error FLW 995 "no clock gate in $::env(ENABLES_DB)"
}
foreach cell $gates {
  set name [get_full_name $cell]
  set pin [get_pins -of_objects $cell -filter "name == ENA"]
  if {![llength $pin]} {
    puts $out "unconstrained\t$name\t[get_property $cell ref_name]\tno ENA pin"
    continue
  }
  set path [find_timing_paths -to $pin -path_delay max -group_path_count 1 -endpoint_path_count 1]
  if {![llength $path]} {
    puts $out "unconstrained\t$name\t[get_property $cell ref_name]\tno setup path"
    continue
  }
  set kind [expr {[$path is_path_delay] ? "bounded" : "timed"}]
  puts $out [join [list gate $name [get_property $cell ref_name] [clock_name [get_property $path endpoint_clock]] \
    [format %.1f [get_property $path slack]] [get_full_name [get_property $path startpoint]] \
    [clock_name [get_property $path startpoint_clock]] $kind [format %.1f [expr {[$path target_clk_delay] * 1e12}]]] "\t"]
}
puts $out "end"
close $out

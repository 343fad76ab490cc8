if {[file extension $::env(LIST_DESIGN)] eq ".v"} {
  foreach lef $::env(LIST_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(LIST_DESIGN)
  link_design $::env(LIST_TOP)
} else {
  read_db $::env(LIST_DESIGN)
}

set block [[[ord::get_db] getChip] getBlock]
set micron [$block getDbUnitsPerMicron]
set out [open $::env(LIST_OUT) w]
puts $out "design\t$::env(LIST_DESIGN)"
set count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set role macro
  } elseif {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
    set role physical
  } else {
    set role cell
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $micron / $micron}]
  puts $out [join [list instance [$inst getName] [$master getName] [format %.5f $area] $role] "\t"]
  incr count
}
puts $out "end\t$count"
close $out

set part $::env(VIEWS_PART)
set out $::env(VIEWS_DIR)

# The writer's own first line names the tool and its build. It gives way to
# a header naming this script and the commit of the layout, so that a view
# rebuilt from the same sources is the same file.
proc put_header {path header} {
  set file [open $path]
  set text [read $file]
  close $file
  set kept {}
  foreach line [split $text \n] {
    if {![regexp {^(#|/\*) generated-by: } $line]} {
      lappend kept $line
    }
  }
  set file [open $path w]
  puts -nonewline $file [join [concat $header $kept] \n]
  close $file
}
set source $::env(VIEWS_SOURCE)

# abstract and netlist
if {$part eq "abstract"} {
  read_db $::env(VIEWS_DB)
  set top [[ord::get_db_block] getName]

  write_abstract_lef -bloat_occupied_layers [file join $out $top.lef]
  put_header [file join $out $top.lef] [list \
    "# $top LEF abstract, written by flow/views.tcl from the routed layout of commit $source" \
    "# (tool versions in tools/README.rst)"]

  # taps, fill and decap have no function and no liberty view
  set physical {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[regexp {^(CORE_WELLTAP|CORE_SPACER|CORE_ANTENNACELL|ENDCAP)} [$master getType]]} {
        lappend physical [$master getName]
      }
    }
  }
  write_verilog -remove_cells $physical [file join $out $top.v]
  exit
}

# timing model and parasitics of one corner
# Each corner is written in a session of its own with only its libraries
# loaded, so that no arc of the model can come from another corner.
set corner $::env(VIEWS_CORNER)
foreach lib $::env(VIEWS_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEWS_DB)
set top [[ord::get_db_block] getName]
source $::env(VIEWS_RC)

set ::clock_tree_built $::env(VIEWS_CLOCK_TREE)
read_sdc $::env(VIEWS_SDC)
if {$::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# parasitics
# The platform has one set of extraction rules, so every corner gets the same
# wires.
set spef [file join $out ${top}_$corner.spef]
switch $::env(VIEWS_WIRES) {
  routed {
    extract_parasitics -ext_model_file $::env(VIEWS_RULES)
    write_spef $spef
    read_spef $spef
  }
  placed {
    estimate_parasitics -placement -spef_file $spef
  }
  default {
    error "VIEWS_WIRES is routed or placed, not $::env(VIEWS_WIRES)"
  }
}

report_checks -path_delay max -group_path_count 1 -digits 1
write_timing_model -library_name ${top}_$corner [file join $out ${top}_$corner.lib]
put_header [file join $out ${top}_$corner.lib] [list \
  "/* $top timing view of the func mode at the $corner corner, with the clock insertion of the" \
  "   routed layout, written by flow/views.tcl from the layout of commit $source" \
  "   (tool versions in tools/README.rst) */"]

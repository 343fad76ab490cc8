# Hold is checked and repaired again on the routed database. Before
# routing, the estimates put the register clock mean, from which the shift
# mode times every port, 13 ps late at FF and priced the port wires 14 ps
# high, so a scan input path that the shift-mode repair after the tree left
# at +15 ps missed by 5 ps once routed. Each session holds one mode and one
# corner, as sign-off does.
set started [clock seconds]
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)

# parasitics of the routed metal, read before the constraints, which count
# the port budgets from the extracted tree
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
read_spef $::env(ECO_SPEF)
set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]

set side $::env(ECO_SIDE)

# Slew at SS. Hold repair at FF sees the delay cells' weak drive only at
# FF, and at SS one of them drove a memory pin at 336 ps against 320.
if {$side eq "slew"} {
  set over [sta::max_slew_violation_count]
  utl::info FLW 975 "$::env(ECO_MODE) slew: $over pins over their limit"
  if {$over == 0} {
    if {[info exists ::env(ECO_OUT)]} {
      file copy -force $::env(ECO_DB) $::env(ECO_OUT)
      utl::info FLW 971 "no slew over its limit, database passed on unchanged"
    }
    exit
  }
  if {![info exists ::env(ECO_OUT)]} {
    utl::error FLW 976 "$over pins over their slew limit after the repair"
  }
}

# Sign-off timed a memory data pin's hold 3.4 ps worse than this session on
# one routed layout, so the repair keeps 6 ps in hand.
set margin 6
if {$side ne "slew"} {
  set check [expr {$side eq "min" ? "hold" : "setup"}]
  set worst [worst_slack -$side]
  set failing [llength [find_timing_paths -path_delay $side -slack_max 0 \
    -group_path_count 100000 -endpoint_path_count 1]]
  utl::info FLW 970 "$::env(ECO_MODE) $check: worst [format %.2f $worst] ps, $failing endpoints below 0"
  report_checks -path_delay $side -format full_clock_expanded -fields {slew cap} -digits 2

  # a check alone
  if {![info exists ::env(ECO_OUT)]} {
    if {[info exists ::env(ECO_LIMIT)] && $worst < $::env(ECO_LIMIT)} {
      utl::error FLW 974 "$::env(ECO_MODE) $check slack [format %.2f $worst] ps after the repairs,\
        below $::env(ECO_LIMIT) ps"
    }
    exit
  }

  if {$worst >= $margin} {
    file copy -force $::env(ECO_DB) $::env(ECO_OUT)
    utl::info FLW 971 "no hold slack under $margin ps, database passed on unchanged"
    exit
  }
}

# the routed database's own filler and decap cells
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

# Cells in place are held while the repair and the legalizer run, so that
# only new and resized cells move and few routed nets are touched.
set masters {}
set held {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held [$inst getName]
  }
}

global_route -start_incremental
if {$side eq "slew"} {
  repair_design
} else {
  unset_dont_use $::env(HOLD_DELAY_CELLS)
  repair_timing -hold -hold_margin $margin {*}$::env(ECO_HOLD_ARGS)
}

set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    lappend changed $inst
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    $inst setPlacementStatus PLACED
    lappend changed $inst
  }
}
detailed_placement
foreach name $held {
  set inst [$block findInst $name]
  if {$inst ne "NULL" && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}

# every net on a new or resized cell is routed again
set touched {}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set touched [$net getName] $net
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
utl::info FLW 972 "[llength $changed] cells new or resized, [dict size $touched] nets to route again"

global_route -end_incremental
detailed_route -output_drc $::env(ECO_DRC) -verbose 1
filler_placement [dict keys $fillers]
check_placement
global_connect
write_db $::env(ECO_OUT)
set repair [expr {$side eq "slew" ? "slew" : "hold"}]
utl::info FLW 973 "$::env(ECO_MODE) $repair repair on the routed database: [expr {[clock seconds] - $started}] s"

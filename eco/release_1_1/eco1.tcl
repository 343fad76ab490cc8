# Functional ECO of release 1.1 on the routed database of release 1.0. The
# netlist edits come from flow/eco_patch.py. Every cell of the start database
# keeps its place and size, the new cells are legalized around them, and the
# nets of the new cells and those that lost a pin are routed again. Setup and
# hold are checked afterwards, each corner and mode in a session of its own.
set started [clock seconds]

# The router weighs wires by timing. Without Liberty and constraints loaded,
# the new connections did not route clean in the dense walker logic.
foreach library $::env(ECO_LIBS) {
  read_liberty $library
}
read_db $::env(ECO_DB)
set block [ord::get_db_block]
source $::env(PLATFORM_DIR)/setRC.tcl

# names in the database escape the brackets of bus bits
proc find_named {kind name} {
  set block [ord::get_db_block]
  set object [$block find$kind $name]
  if {$object eq "NULL"} {
    set object [$block find$kind [string map {[ \\[ ] \\]} $name]]
  }
  return $object
}

proc eco_net {name} {
  set net [find_named Net $name]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
  } else {
    dict set ::eco_gained [$net getName] 1
  }
  dict set ::eco_touched [$net getName] $net
  return $net
}

proc eco_add_gate {name master connections} {
  set cell [[ord::get_db] findMaster $master]
  if {$cell eq "NULL"} {
    utl::error FLW 980 "no master $master for $name"
  }
  set inst [odb::dbInst_create [ord::get_db_block] $cell $name]
  foreach {pin net} $connections {
    if {$net ne ""} {
      [$inst findITerm $pin] connect [eco_net $net]
    }
  }
  lappend ::eco_added $inst
}

proc eco_rewire {name pin net} {
  set inst [find_named Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 981 "no instance $name"
  }
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    dict set ::eco_touched [$old getName] $old
    dict set ::eco_lost [$old getName] 1
  }
  $iterm disconnect
  $iterm connect [eco_net $net]
  lappend ::eco_rewired "$name/$pin"
}

proc eco_remove_gate {name} {
  set inst [find_named Inst $name]
  if {$inst eq "NULL"} {
    utl::error FLW 982 "no instance $name"
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set ::eco_touched [$net getName] $net
      dict set ::eco_lost [$net getName] 1
    }
  }
  lappend ::eco_removed $name
  odb::dbInst_destroy $inst
}

# the routed database's own filler and decap cells
set fillers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} {
    dict set fillers [[$inst getMaster] getName] 1
  }
}
remove_fillers

set start_cells {}
foreach inst [$block getInsts] {
  dict set start_cells [$inst getName] [[$inst getMaster] getName]
}

global_route -start_incremental

set eco_added {}
set eco_rewired {}
set eco_removed {}
set eco_touched {}
set eco_gained {}
set eco_lost {}
source $::env(ECO_PATCH)

# nets left without any pin
foreach net [$block getNets] {
  if {![$net isSpecial] && [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
    dict unset eco_touched [$net getName]
    odb::dbNet_destroy $net
  }
}
utl::info FLW 983 "[llength $eco_added] cells added, [llength $eco_removed] removed, [llength $eco_rewired] pins rewired"

# each new cell starts at the mean place of the existing cells on its nets,
# and cells that see only new cells take their mean in a second pass
proc mean_place {inst placed} {
  set x 0
  set y 0
  set count 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial]} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer ne $inst && [dict exists $placed [$peer getName]]} {
        set box [$peer getBBox]
        incr x [expr {([$box xMin] + [$box xMax]) / 2}]
        incr y [expr {([$box yMin] + [$box yMax]) / 2}]
        incr count
      }
    }
  }
  if {$count == 0} {
    return {}
  }
  return [list [expr {$x / $count}] [expr {$y / $count}]]
}

set placed {}
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set placed [$inst getName] 1
  }
}
set waiting $eco_added
for {set pass 0} {$pass < 10 && [llength $waiting] > 0} {incr pass} {
  set next {}
  foreach inst $waiting {
    set place [mean_place $inst $placed]
    if {$place eq {}} {
      lappend next $inst
      continue
    }
    $inst setLocation {*}$place
    $inst setPlacementStatus PLACED
    dict set placed [$inst getName] 1
  }
  set waiting $next
}
if {[llength $waiting] > 0} {
  utl::error FLW 984 "[llength $waiting] new cells have no placed neighbour"
}

global_connect

# start cells stay where they are while the new ones are legalized
set held {}
foreach inst [$block getInsts] {
  if {[dict exists $start_cells [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus FIRM
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# Nets of new cells are routed, and nets that lost a pin are routed again.
# A net of the start database that only gained a pin keeps its wire, and the
# router adds the branch: routed anew, the reset tree's nets grew longer and
# cost 50 ps of setup on paths that the change does not touch.
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $start_cells $name]} {
    lappend changed $inst
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set eco_touched [$net getName] $net
    }
  }
}
set rerouted 0
dict for {name net} $eco_touched {
  if {[$block findNet $name] eq "NULL"} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && !([dict exists $eco_gained $name] && ![dict exists $eco_lost $name])} {
    odb::dbWire_destroy $wire
    incr rerouted
  }
}
utl::info FLW 986 "[llength $changed] cells new, [dict size $eco_touched] nets with new or changed pins,\
  $rerouted of them routed anew"

set ::clock_tree_built 1
read_sdc $::env(ECO_SDC)
set_propagated_clock [all_clocks]
global_route -end_incremental

detailed_route -output_drc $::env(ECO_DRC) -verbose 1
set handle [open $::env(ECO_DRC)]
set left [regexp -all {violation type} [read $handle]]
close $handle
if {$left > 0} {
  utl::error FLW 990 "$left routing violations left"
}
filler_placement [dict keys $fillers]
check_placement
global_connect
write_db $::env(ECO_OUT)
utl::info FLW 987 "netlist change on the routed database: [expr {[clock seconds] - $started}] s"

# repair settings, kept in the database for every later stage
source $::env(LAYOUT_OPTIONS_TCL)

# Each flop becomes its scan twin with the same D, CLK and QN. SI stays open
# until the chains are stitched after the first global placement.
set block [ord::get_db_block]
set db [ord::get_db]

set enable_port [$block findBTerm scan_en]
if {$enable_port eq "NULL"} {
  utl::error FLW 910 "no scan_en port"
}
set enable_net [$enable_port getNet]
if {$enable_net eq "NULL"} {
  set enable_net [odb::dbNet_create $block scan_en]
  $enable_port connect $enable_net
}

set swapped 0
set missing {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^DFF([HL])QNx(\d)_ASAP7_75t_(\w+)$} $name -> edge drive vt]} {
    if {[regexp {^DFF} $name]} {
      lappend missing "[$inst getName] ($name)"
    }
    continue
  }
  set twin [$db findMaster SDF${edge}x${drive}_ASAP7_75t_$vt]
  if {$twin eq "NULL"} {
    lappend missing "[$inst getName] ($name)"
    continue
  }

  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set inst_name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $twin $inst_name]
  foreach pin {CLK D QN} {
    set net [dict get $nets $pin]
    if {$net ne "NULL"} {
      [$scan findITerm $pin] connect $net
    }
  }
  [$scan findITerm SE] connect $enable_net
  if {$status ne "NONE"} {
    $scan setOrient $orient
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
  incr swapped
}

if {[llength $missing] > 0} {
  utl::error FLW 911 "[llength $missing] flops have no scan twin: [lrange $missing 0 9]"
}
utl::info FLW 912 "swapped $swapped flops for scan flops"

# Clock gates are sized by the registers they drive before the tree is
# built. Behind the kit's x1 gate the builders' 256-register subtrees came
# out 20 to 40 ps later than the rest of the core tree once routed.
set block [ord::get_db_block]
set db [ord::get_db]
set small_load 6
set medium_load 12
set memory_size 5

# A gate whose only load is a memory clock pin is a sink of the register
# tree. It is moved onto the pin so that its gated net stays a stub, and the
# tree builder then sees the memory view's clock tree path behind it and
# clocks the gate early by that much.
set sized {1 0 2 0 3 0 5 0}
set memory_gates 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![regexp {^ICGx(\d)_ASAP7_75t_(\w+)$} $name -> drive flavor]} {
    continue
  }
  set gated [[$inst findITerm GCLK] getNet]
  set loads {}
  if {$gated ne "NULL"} {
    foreach iterm [$gated getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads $iterm
      }
    }
  }

  set macro_pin ""
  if {[llength $loads] == 1 && [[[[lindex $loads 0] getInst] getMaster] isBlock]} {
    set macro_pin [lindex $loads 0]
  }
  if {$macro_pin ne ""} {
    lassign [$macro_pin getAvgXY] found x y
    if {!$found} {
      utl::error FLW 933 "no shape for [$macro_pin getName]"
    }
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth] / 2}] $y
    $inst setPlacementStatus PLACED
    incr memory_gates
  }

  # A memory clock pin is 25 fF, over twice what 24 registers load, and
  # behind an ICGx3 its slew would pass the 60 ps clock pin limit at TT.
  set size [expr {[llength $loads] <= $small_load ? 1 : [llength $loads] <= $medium_load ? 2 : 3}]
  if {$macro_pin ne ""} {
    set size $memory_size
  }
  if {$size != $drive} {
    set master [$db findMaster ICGx${size}_ASAP7_75t_$flavor]
    if {$master eq "NULL"} {
      utl::error FLW 934 "no ICGx$size in the flavor of [$inst getName]"
    }
    $inst swapMaster $master
  }
  dict incr sized $size
}

if {$memory_gates > 0} {
  detailed_placement
}
utl::info FLW 932 "clock gates: [dict get $sized 1] ICGx1, [dict get $sized 2] ICGx2, [dict get $sized 3] ICGx3,\
  [dict get $sized 5] ICGx5,\
  $memory_gates of them beside their memory"

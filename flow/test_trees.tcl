# scan_en and test_mode are held by case analysis in both sign-off modes, so
# only the slew limit binds them. Timing repair had grown scan_en into up to
# 26 stages of rebuffers, with x1 inverters driving loads 100 um apart. Both
# nets get trees of their own here, from the load positions, and dont_touch
# keeps later repairs off them. This runs after the clock tree, which moves
# the clock gates that test_mode reaches, and before the first timing repair.
set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set ports {scan_en test_mode}

# A net of the tree may be routed on M2 or M3, since nothing times it, so
# no load sits further than the reach from its driver. The hooks are
# sourced inside a proc, hence the globals.
# Leaves of 48 loads within 30 um and branches of eight gave scan_en 716
# buffers (90 um2) and 217 ps of slew at SS, against the 320 ps limit.
# Leaves of 24 and branches of four took 1,441 buffers (221 um2) for 129 ps.
set leaf_size 48
set leaf_span [expr {30 * $micron}]
set branch_size 8
set ::reach [expr {50 * $micron}]
set leaf_master [$db findMaster BUFx4f_ASAP7_75t_L]
set ::branch_master [$db findMaster BUFx12f_ASAP7_75t_L]

proc center {box} {
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Splits {x y object} items across the longer side of their spread until
# each group holds at most size items within span. Cuts fall on multiples
# of size, so that most groups are full.
proc clusters {items size span} {
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $items] == 1 || ([llength $items] <= $size && max($width, $height) <= $span)} {
    return [list $items]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 0 : 1}] $items]
  set groups [expr {max(2, ([llength $items] + $size - 1) / $size)}]
  set cut [expr {max(1, min([llength $items] - 1, ($groups + 1) / 2 * $size))}]
  if {$groups * $size > [llength $items] * 2} {
    set cut [expr {[llength $items] / 2}]
  }
  concat [clusters [lrange $sorted 0 [expr {$cut - 1}]] $size $span] \
    [clusters [lrange $sorted $cut end] $size $span]
}

proc new_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master $name]
  # a net may not share its cell's name in the written netlist
  set net [odb::dbNet_create $block ${name}_out]
  [$inst findITerm Y] connect $net
  $inst setLocation [expr {$x - [$master getWidth] / 2}] [expr {$y - [$master getHeight] / 2}]
  $inst setPlacementStatus PLACED
  lappend ::tree_cells $inst
  return $inst
}

# Joins pin to the net driven from (x, y), with repeaters every reach along
# the way, x first.
proc join_pin {net x y pin to_x to_y prefix} {
  while {abs($to_x - $x) + abs($to_y - $y) > $::reach} {
    set step $::reach
    set move [expr {min($step, abs($to_x - $x))}]
    set x [expr {$x + ($to_x > $x ? $move : -$move)}]
    set step [expr {$step - $move}]
    set move [expr {min($step, abs($to_y - $y))}]
    set y [expr {$y + ($to_y > $y ? $move : -$move)}]
    set repeater [new_buffer $::branch_master ${prefix}_[incr ::repeaters] $x $y]
    [$repeater findITerm A] connect $net
    set net [[$repeater findITerm Y] getNet]
  }
  $pin connect $net
}

foreach port $ports {
  set bterm [$block findBTerm $port]
  set port_net [$bterm getNet]

  # loads and the cells that drive them now
  set loads {}
  set old_cells {}
  set pending [list [list $port_net 0]]
  while {[llength $pending]} {
    set pending [lassign $pending item]
    lassign $item net inverted
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[regexp {^(?:CK)?(BUF|INV|HB)[xD0-9]} [[$inst getMaster] getName] -> kind]} {
        lappend old_cells $inst
        lappend pending [list [[$inst findITerm Y] getNet] [expr {$inverted ^ ($kind eq "INV")}]]
        continue
      }
      if {$inverted} {
        utl::error FLW 960 "[$inst getName] takes $port inverted"
      }
      lappend loads $iterm
    }
  }

  # clear the old distribution
  set items {}
  foreach iterm $loads {
    $iterm disconnect
    lappend items [list {*}[center [[$iterm getInst] getBBox]] $iterm]
  }
  foreach inst $old_cells {
    set net [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }

  # leaves, then branches of four until one root remains
  set ::tree_cells {}
  set ::repeaters 0
  set level 0
  set master $leaf_master
  set size $leaf_size
  set span $leaf_span
  while {1} {
    set next {}
    set index 0
    foreach group [clusters $items $size $span] {
      set sum_x 0
      set sum_y 0
      foreach item $group {
        incr sum_x [lindex $item 0]
        incr sum_y [lindex $item 1]
      }
      set x [expr {$sum_x / [llength $group]}]
      set y [expr {$sum_y / [llength $group]}]
      set name ${port}_tree_${level}_$index
      set inst [new_buffer $master $name $x $y]
      set net [[$inst findITerm Y] getNet]
      foreach item $group {
        lassign $item to_x to_y pin
        join_pin $net $x $y $pin $to_x $to_y ${name}_repeater
      }
      lappend next [list $x $y [$inst findITerm A]]
      incr index
    }
    set items $next
    incr level
    if {[llength $items] == 1} {
      break
    }
    set master $::branch_master
    set size $branch_size
    set span [expr {1 << 30}]
  }
  lassign [lindex $items 0] root_x root_y root_pin
  lassign [center [$bterm getBBox]] port_x port_y
  join_pin $port_net $port_x $port_y $root_pin $root_x $root_y ${port}_tree_port_repeater

  # keep later repairs off the tree
  set_dont_touch [get_nets [$port_net getName]]
  foreach inst $::tree_cells {
    set_dont_touch [get_cells [$inst getName]]
    set_dont_touch [get_nets [[[$inst findITerm Y] getNet] getName]]
  }
  utl::info FLW 961 "$port: [llength $loads] loads on [llength $::tree_cells] buffers in $level levels,\
    [llength $old_cells] cells removed"
}

detailed_placement

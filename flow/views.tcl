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

# Boxes are lists of x1 y1 x2 y2 in database units. The rectangle is cut into
# columns at the holes' edges, and a piece is joined to the one on its left
# when both span the same rows.
proc cut_holes {rect holes} {
  lassign $rect x1 y1 x2 y2
  set inside {}
  set columns [list $x1 $x2]
  foreach hole $holes {
    lassign $hole hx1 hy1 hx2 hy2
    if {$hx1 >= $x2 || $hx2 <= $x1 || $hy1 >= $y2 || $hy2 <= $y1} {
      continue
    }
    set hole [list [expr {max($hx1, $x1)}] [expr {max($hy1, $y1)}] [expr {min($hx2, $x2)}] [expr {min($hy2, $y2)}]]
    lappend inside $hole
    lappend columns [lindex $hole 0] [lindex $hole 2]
  }
  set columns [lsort -integer -unique $columns]

  set pieces {}
  set last [dict create]
  foreach left [lrange $columns 0 end-1] right [lrange $columns 1 end] {
    set spans {}
    foreach hole $inside {
      lassign $hole hx1 hy1 hx2 hy2
      if {$hx1 <= $left && $hx2 >= $right} {
        lappend spans [list $hy1 $hy2]
      }
    }
    set rows {}
    set y $y1
    foreach span [lsort -integer -index 0 $spans] {
      lassign $span bottom top
      if {$bottom > $y} {
        lappend rows [list $y $bottom]
      }
      set y [expr {max($y, $top)}]
    }
    if {$y < $y2} {
      lappend rows [list $y $y2]
    }
    foreach row $rows {
      lassign $row bottom top
      if {[dict exists $last $row]} {
        set index [dict get $last $row]
        if {[lindex $pieces $index 2] == $left} {
          lset pieces $index 2 $right
          continue
        }
      }
      dict set last $row [llength $pieces]
      lappend pieces [list $left $bottom $right $top]
    }
  }
  return $pieces
}

# abstract and netlist
if {$part eq "abstract"} {
  read_db $::env(VIEWS_DB)
  set block [ord::get_db_block]
  set top [$block getName]
  set lef [file join $out $top.lef]

  write_abstract_lef -bloat_occupied_layers $lef

  # pin channels
  # The writer covers every layer in use with one obstruction over the whole
  # die, pins included, and a router that takes it strictly reaches no pin.
  # Each signal pin gets a channel on its own layer instead: its shape grown
  # on every side and carried out to the nearest die edge. The growth is the
  # largest of the pitch, the minimum spacing plus the minimum width, and the
  # spacing that the layer's table asks next to a wide shape at the pin's
  # length. The last binds on M4 and M5 (72 nm against a pitch of 48 nm),
  # because the router spaces a wire from the obstruction as from wide metal.
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_x1 [$die xMin]
  set die_y1 [$die yMin]
  set die_x2 [$die xMax]
  set die_y2 [$die yMax]
  set wide [expr {min($die_x2 - $die_x1, $die_y2 - $die_y1)}]
  set channels [dict create]
  set growths [dict create]
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        if {[$layer getType] ne "ROUTING"} {
          error "pin [$bterm getName] is on [$layer getName], which is not a routing layer"
        }
        set length [expr {max([$box getDX], [$box getDY])}]
        set growth [expr {max([$layer getPitch], [$layer getSpacing] + [$layer getWidth], \
          [$layer getSpacing $wide $length])}]
        set x1 [expr {max([$box xMin] - $growth, $die_x1)}]
        set y1 [expr {max([$box yMin] - $growth, $die_y1)}]
        set x2 [expr {min([$box xMax] + $growth, $die_x2)}]
        set y2 [expr {min([$box yMax] + $growth, $die_y2)}]
        # out to the nearest die edge
        set edges [list \
          [list [expr {[$box xMin] - $die_x1}] x1 $die_x1] [list [expr {$die_x2 - [$box xMax]}] x2 $die_x2] \
          [list [expr {[$box yMin] - $die_y1}] y1 $die_y1] [list [expr {$die_y2 - [$box yMax]}] y2 $die_y2]]
        lassign [lindex [lsort -integer -index 0 $edges] 0] gap side edge
        set $side $edge
        set name [$layer getName]
        dict lappend channels $name [list [expr {$x1 - $die_x1}] [expr {$y1 - $die_y1}] \
          [expr {$x2 - $die_x1}] [expr {$y2 - $die_y1}]]
        dict lappend growths $name $growth
      }
    }
  }

  # obstructions, cut on the pins' layers
  set file [open $lef]
  set lines [split [read $file] \n]
  close $file
  set kept {}
  set section ""
  set layer ""
  set cut [dict create]
  foreach line $lines {
    if {[regexp {^\s*OBS\s*$} $line]} {
      set section obs
    } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
      set section done
    } elseif {$section eq "obs"} {
      regexp {^\s*LAYER\s+(\S+)\s*;} $line -> layer
      if {[dict exists $channels $layer]
          && [regexp {^(\s*)RECT\s+(\S+)\s+(\S+)\s+(\S+)\s+(\S+)\s*;\s*$} $line -> indent x1 y1 x2 y2]} {
        set rect [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $dbu)}}]
        foreach piece [cut_holes $rect [dict get $channels $layer]] {
          set numbers [lmap value $piece {regsub {\.0$} [expr {$value / double($dbu)}] {}}]
          lappend kept "${indent}RECT  [join $numbers] ;"
          dict incr cut $layer
        }
        continue
      }
    }
    lappend kept $line
  }
  if {$section ne "done"} {
    error "$lef has no OBS section to cut the pin channels from"
  }
  set file [open $lef w]
  puts -nonewline $file [join $kept \n]
  close $file
  dict for {name boxes} $channels {
    set sizes [lsort -integer -unique [dict get $growths $name]]
    puts "pin channels on $name: [llength $boxes] pins, grown by\
      [join [lmap size $sizes {expr {$size / double($dbu)}}] {, }] um,\
      [expr {[dict exists $cut $name] ? [dict get $cut $name] : 0}] obstruction rectangles"
  }

  put_header $lef [list \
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

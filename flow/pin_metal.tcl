# Inputs that the logic never reads keep their pins, but no wire reaches
# them, so the GDS would have their pin shapes and labels without metal. Each
# gets a wire of its own that covers its pin shape.
read_db $::env(ECO_DB)
set block [ord::get_db_block]

set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  if {[llength [$net getITerms]] || [llength [$net getBTerms]] != 1 || [$net getWire] ne "NULL"} {
    continue
  }
  set wire [odb::dbWire_create $net]
  set encoder [odb::dbWireEncoder]
  $encoder begin $wire
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      set layer [$box getTechLayer]
      set width [$layer getWidth]
      set x0 [$box xMin]
      set y0 [$box yMin]
      set x1 [$box xMax]
      set y1 [$box yMax]
      $encoder newPath $layer ROUTED
      if {$x1 - $x0 > $y1 - $y0} {
        if {$y1 - $y0 != $width} {
          utl::error FLW 931 "[$bterm getName]: pin is [expr {$y1 - $y0}] high on [$layer getName], not the wire width $width"
        }
        set y [expr {($y0 + $y1) / 2}]
        $encoder addPoint $x0 $y 0
        $encoder addPoint $x1 $y 0
      } else {
        if {$x1 - $x0 != $width} {
          utl::error FLW 931 "[$bterm getName]: pin is [expr {$x1 - $x0}] wide on [$layer getName], not the wire width $width"
        }
        set x [expr {($x0 + $x1) / 2}]
        $encoder addPoint $x $y0 0
        $encoder addPoint $x $y1 0
      }
    }
  }
  $encoder end
  incr added
}
utl::info FLW 932 "wire under the pins of $added unconnected inputs"
write_db $::env(ECO_OUT)

# Each clock gate drives a subtree of up to 256 registers. Behind the kit's
# x1 gate those subtrees came out 20 to 40 ps later than the rest of the
# core tree once routed, so every gate is sized up before the tree is built.
set larger [[ord::get_db] findMaster ICGx3_ASAP7_75t_L]
set count 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[[$inst getMaster] getName] eq "ICGx1_ASAP7_75t_L"} {
    $inst swapMaster $larger
    incr count
  }
}
utl::info FLW 932 "$count clock gates sized up to [$larger getName]"

# test_mode reaches the test enables of all 56 clock gates across the die
# through a chain of x1 inverters that setup repair left. Routed, those
# nets came out at 0.44 ns of slew against the 0.32 ns limit, above the
# global route's estimate, so every buffer and inverter of the net is sized
# up to x4 and kept so.
set db [ord::get_db]
set pending [list [[[ord::get_db_block] findBTerm test_mode] getNet]]
set sized 0
while {[llength $pending]} {
  set pending [lassign $pending net]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [[$inst getMaster] getName]
    if {![regexp {^(BUF|INV)x[0-9p]+f?(_ASAP7_75t_.*)$} $name -> kind flavour]} {
      continue
    }
    set larger [$db findMaster ${kind}x4$flavour]
    if {$larger eq "NULL"} {
      set larger [$db findMaster ${kind}x4f$flavour]
    }
    if {$larger eq "NULL"} {
      utl::error FLW 950 "no x4 size of $name"
    }
    if {$larger ne [$inst getMaster]} {
      $inst swapMaster $larger
      incr sized
    }
    set_dont_touch [get_cells [$inst getName]]
    lappend pending [[$inst findITerm Y] getNet]
  }
}
utl::info FLW 951 "$sized cells of the test_mode net sized up to x4"

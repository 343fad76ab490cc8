# Legalization and the wire-length pass move cells after the placement's
# setup repair, and once took 47 ps from the scheduler's credit loop. Setup
# is repaired again on the legal placement before the report.
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement
repair_timing_helper -setup
detailed_placement
utl::info FLW 960 "Placement violations after the second repair: [check_placement -verbose]."
estimate_parasitics -placement

source [file join [file dirname [info script]] report_place.tcl]

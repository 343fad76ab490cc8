# The shift mode times every register on one clock through all three trees,
# so the paths from link_clk to core_clk registers, which the functional
# constraints bound only for setup, are checked for hold there. The launching
# link tree is about 50 ps shorter than the core tree, so these paths get
# hold buffers at both corners. Their 941 ps bound leaves the room.
define_corners slow fast
foreach library $::env(SLOW_LIBS) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIBS) {
  read_liberty -corner fast $library
}
read_db $::env(TREE_DB)
source $::env(PLATFORM_DIR)/setRC.tcl
set_dont_use $::env(DONT_USE_CELLS)
estimate_parasitics -placement

# port budgets count from the built tree
set ::clock_tree_built 1
read_sdc $::env(SHIFT_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_worst_slack -min
unset_dont_use $::env(HOLD_DELAY_CELLS)
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN)
detailed_placement
estimate_parasitics -placement
report_worst_slack -min
write_db $::env(TREE_DB)

# At global route the stock step repairs setup and hold in one call. It is
# split here so that only the hold repair may take the delay cells.
if {[info commands ::repair_timing_both] eq ""} {
  rename ::repair_timing_helper ::repair_timing_both
  proc ::repair_timing_helper {args} {
    if {[llength $args] > 0} {
      return [::repair_timing_both {*}$args]
    }
    ::repair_timing_both -setup
    unset_dont_use $::env(HOLD_DELAY_CELLS)
    ::repair_timing_both -hold
    set_dont_use $::env(HOLD_DELAY_CELLS)
  }
}

# SETUP, THEN HOLD WITH DELAY CELLS
# The flow's helper repairs setup and hold in one call under one list of barred cells. The
# delay cells are freed for the hold half alone, so that no setup or design repair takes
# them for buffers: on the scan_en tree they broke the walk that gives every clock gate its
# test enable.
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

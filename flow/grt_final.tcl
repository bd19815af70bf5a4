# DRIVERS INSIDE THE CLOCK TREE, ON GLOBAL ROUTES
# The tree's buffers are sized again on the global routes of the repaired design, which
# foretell the routed slews on the long trunk nets far better than the placement estimate.
# A resized buffer is legalized alone, its neighbours moving aside, and fixed again.
source [file join [file dirname [info script]] clock_drivers.tcl]
set resized [size_clock_drivers "on global routes" global_routing 44.0]
if {[llength $resized] > 0} {
  foreach inst $resized {
    $inst setPlacementStatus PLACED
  }
  detailed_placement
  foreach inst $resized {
    $inst setPlacementStatus FIRM
  }
  check_placement -verbose
}

# LAST GLOBAL ROUTE
# The incremental routes after the repairs can leave an edge one track over its adjusted
# capacity, where their last rounds trade single tracks between neighbouring edges (one
# edge in the channel of banks 6 and 7 on the 1.2:1 outline). A full global route of the
# repaired design clears it, and its guides go to the detailed router.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide

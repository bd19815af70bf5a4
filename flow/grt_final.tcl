# LAST GLOBAL ROUTE
# The incremental routes after the repairs can leave an edge one track over its adjusted
# capacity, where their last rounds trade single tracks between neighbouring edges (one
# edge in the channel of banks 6 and 7 on the 1.2:1 outline). A full global route of the
# repaired design clears it, and its guides go to the detailed router.
log_cmd global_route -congestion_report_file $::env(REPORTS_DIR)/congestion_final.rpt \
  {*}$::env(GLOBAL_ROUTE_ARGS)
write_guides $::env(RESULTS_DIR)/route.guide

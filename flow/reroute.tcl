source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(REROUTE_INPUT).odb $::env(REROUTE_INPUT).sdc

# SHORTS BETWEEN WIRES
# A marker that lies under no cell is a short between two wires, in the channels between
# the SRAM banks. The mend moves cells and routes their nets again, which does not reach
# such a marker: two shorts on M2 outlived both mends of the revision's first pass. The
# nets that each marker names lose their wires and are routed again, and the router's
# closing pass runs after them.
set block [ord::get_db_block]
set report $::env(REROUTE_DRC_REPORT)
if {![file exists $report]} {
  utl::error FLW 970 "No marker report $report."
}
set names {}
set stream [open $report]
while {[gets $stream line] >= 0} {
  if {[regexp {^\s*srcs:(.*)$} $line -> sources]} {
    foreach source $sources {
      if {[regexp {^net:(.+)$} $source -> name]} {
        lappend names [string map {\\ {}} $name]
      } elseif {![regexp {^inst:} $source]} {
        utl::error FLW 971 "Unread marker source in $report: $source"
      }
    }
  }
}
close $stream

set nets {}
foreach name [lsort -unique $names] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    utl::error FLW 972 "Marker net $name is not in the design."
  }
  if {![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
    lappend nets $net
  }
}
utl::report "Nets of the markers routed again: [llength $nets] of [llength [lsort -unique $names]]"

if {[llength $nets] > 0} {
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(REROUTE_OUTPUT)_route_drc.rpt -verbose 1
}

# The router's closing pass, and the marker report of the design as it leaves this stage.
source $::env(ROUTE_FINISH_TCL)

write_db $::env(RESULTS_DIR)/$::env(REROUTE_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(REROUTE_OUTPUT).sdc

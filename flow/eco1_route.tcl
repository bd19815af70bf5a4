source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_2_repair.odb 7_2_repair.sdc
source [file join [file dirname [info script]] route.tcl]

set block [ord::get_db_block]

# CHANGED NETS
# Nets without wires, and every net with a pin on a cell that the released layout did not have, lose their
# wires and are routed again. Released wires elsewhere stay as they are.
set stream [open $::env(REPORTS_DIR)/eco1_start_cells.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set released($name) 1
}
close $stream

set changed {}
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] + [llength [$net getBTerms]] < 2} {
    continue
  }
  set touched [expr {[$net getWire] eq "NULL"}]
  foreach iterm $iterms {
    if {![info exists released([[$iterm getInst] getName])]} {
      set touched 1
      break
    }
  }
  if {$touched} {
    lappend changed $net
  }
}
# Nets that lost a pin to the edits keep no wire to where that pin stood.
set stream [open $::env(REPORTS_DIR)/eco1_lost_pins.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    lappend changed $net
  }
}
close $stream
set changed [lsort -unique $changed]
utl::report "Nets routed again: [llength $changed]"

global_route -start_incremental
foreach net $changed {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
log_cmd global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/7_3_route_congestion.rpt

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/7_3_route_drc_first.rpt -verbose 1
source $::env(ROUTE_FINISH_TCL)

write_db $::env(RESULTS_DIR)/7_3_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_3_route.sdc

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_5_size.odb 5_5_size.sdc

# CONSTRAINTS OF THE BUILT TREE
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]

# RECEIVE FIRST-STAGE WIRES
# The wires from the receive input buffers to the first register stage are kept from
# repair until the routed ECO, whose extracted parasitics price them by their real layers.
# Their flops are clocked behind clock gates, later than the mean arrival that the input
# budget counts from, and only a hold buffer at the flop can take that up.
set freed 0
foreach net [[ord::get_db_block] getNets] {
  if {[string match rx_in_buffered* [$net getName]] && [$net isDoNotTouch]} {
    $net setDoNotTouch 0
    incr freed
  }
}
utl::report "Receive first-stage wires open to the routed repair: $freed"

# CELL BARS
# The routed repair keeps the flow's bars, the delay cells among them, as every other
# stage does. With none, its design repair took HB1xp67 for a transition buffer, and with
# the delay cells free for a hold pass of its own, cells of that pass at the end of long
# wires broke 80 ps, up to 209 ps at SS; either left pins over the limit at sign-off with
# no stronger size to take. Its hold cells are BUFx2, as before the delay cells were freed.
set_dont_use $::env(DONT_USE_CELLS)

# FILLERS OUT
# Repairs need the free sites back. The fillers are placed again at the end.
remove_fillers

# ROUTED REPAIR
# The clock tree is evened out on extracted parasitics first, then setup, hold and the
# transition limits are repaired. Each round reroutes what it changed and extracts again.
source $::env(ECO_REPAIR_TCL)

# FILLERS AND SUPPLY
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose
check_antennas -report_file $::env(REPORTS_DIR)/5_5_eco_antennas.log

write_db $::env(RESULTS_DIR)/5_5_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_eco.sdc

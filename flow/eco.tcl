source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_route.odb 5_route.sdc

# CONSTRAINTS OF THE BUILT TREE
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]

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
check_antennas -report_file $::env(REPORTS_DIR)/5_4_eco_antennas.log

write_db $::env(RESULTS_DIR)/5_4_eco.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_4_eco.sdc

# LEAF BALANCE
# The leaves are evened out on the legalized tree, before any timing repair. The tree is
# saved here for the skew and insertion figures right after it is built.
estimate_parasitics -placement
source $::env(CLOCK_BALANCE_TCL)
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_tree.sdc

# PORT BUDGETS FROM THE TREE
# The constraints are read again so that every port budget counts from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]
estimate_parasitics -placement

# DESIGN REPAIR
# The scan enable tree is repaired here for the first time.
repair_design
estimate_parasitics -placement

# TIMING REPAIR
repair_timing_helper
detailed_placement
check_placement -verbose

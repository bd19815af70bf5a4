# ROUTED CLOCK BALANCE
# Not run: on both routed layouts every round for the core clock was undone, and each
# round costs a detailed route. The tree is balanced before timing repair instead.
set extraction [list -ext_model_file $::env(RCX_RULES)]

# ROUTED TIMING REPAIR
# Transitions are repaired 10% inside their limits, since sign-off's own extraction left
# two pins a few picoseconds over 80 ps where the repair had them just under. Setup is
# repaired to 35 ps, since the routed sizing before it leaves paths near its target and the
# reroute of their nets takes some picoseconds off them.
repair_routed_timing -extract_args $extraction -setup_margin 35 -hold_margin 8 -design_args {-slew_margin 10}

write_db $::env(RESULTS_DIR)/5_5_eco_repaired.odb

# The rounds of repair reroute what they change; the closing pass mends what they left.
source $::env(ROUTE_FINISH_TCL)

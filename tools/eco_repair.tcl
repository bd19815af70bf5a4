# ROUTED CLOCK BALANCE
# Rounds are kept only where the core clock's skew falls. The aim sits below the 80 ps
# target because the final extraction moves arrivals by a few picoseconds.
set extraction [list -ext_model_file $::env(RCX_RULES)]
repair_clock_tree -no_timing -judge_by skew -max_skew 50 -extract_args $extraction

# ROUTED TIMING REPAIR
# Transitions are repaired 10% inside their limits, since sign-off's own extraction left
# two pins a few picoseconds over 80 ps where the repair had them just under.
repair_routed_timing -extract_args $extraction -hold_margin 5 -design_args {-slew_margin 10}

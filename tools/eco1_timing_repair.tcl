# Setup repair of the ECO's new logic in laypnr. Its repair moves cells for shorter wires and may place a
# crowded die again from where its cells stand, which took new owner flops up to 45 um from their clock
# groups; the ECO keeps its placement, so neither runs.
repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -skip_pin_swap -skip_cell_moves -skip_placing_again

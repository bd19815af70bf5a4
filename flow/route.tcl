# HOLD REPAIR WITH DELAY CELLS
source [file join [file dirname [info script]] hold_repair.tcl]

# ROUTING LAYERS
# Signals on M2 to M7, clock trunks on M6 and M7. M8 and M9 carry the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

# TRUNK LAYER CAPACITY
# The platform keeps a quarter of every layer in reserve for the detailed router. Over the
# SRAM field that reserve, with the supply via stacks, filled M6, and the clock trunks, held
# to M6 and M7, went round by up to three times their length (111 ps of skew on global
# routes against 19 ps on the tree as built). M6 and M7 keep their full capacity.
set_global_routing_layer_adjustment M6-M7 0.0

# LOWER LAYER CAPACITY
# The vertical layers in the channels between the bitmap banks kept 12 overflowing edges
# with the full reserve. With a reserve of a tenth the global route of the repaired design
# still ended with one or two edges one track over, at places that changed from route to
# route (north edge above bank 3, east of the bank 6 channel), each with free tracks: the
# router's last rounds trade single tracks between neighbouring edges. Routed again alone,
# that design had no edge over with a reserve of 12%, and one and six with 15% and 20%.
# With 12% the flow's global route, repairs included, still ended with one edge one track
# over, with free tracks, so a full global route of the repaired design ends the stage.
set_global_routing_layer_adjustment M2-M5 0.12

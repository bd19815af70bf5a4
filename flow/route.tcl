# ROUTING LAYERS
# Signals on M2 to M7, clock trunks on M6 and M7. M8 and M9 carry the supply mesh.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) -clock M6-M7

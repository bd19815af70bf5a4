# CLOCK WIRE ESTIMATES
# Trunk nets are priced on the layers they will be routed on. Leaf nets stay on the
# middle layers, so their estimate takes M5 (19 ohm/um) in place of the platform's
# 51 ohm/um, which would make the tree longer than it routes.
set_wire_rc -clock -layer M5

# ROUTING LAYERS
# Clock nets that reach no register or macro pin are the trunks, from the root to the last
# buffer level before the leaves. They run on M6 and M7.
set_routing_layers -clock M6-M7

# TREE CELLS
# Clock buffers are LVT, as the flops are, from BUFx4 up. The root takes the strongest,
# since it drives the trunk from the pin at the south edge. The tag map's and the QP
# context's clock pins stay on the clock net and the banks' sit behind their gates, so
# that the builder balances every macro with the registers.
set tree_buffers {}
foreach cell [get_lib_cells *INVBUF_LVT*/BUFx*] {
  set name [get_name $cell]
  if {[regexp {^BUFx(\d+)f?_} $name -> drive] && $drive >= 4 && ![get_property $cell dont_use]} {
    lappend tree_buffers $name
  }
}
if {[llength $tree_buffers] == 0} {
  utl::error FLW 930 "No LVT buffer found for the clock tree."
}
set tree_buffers [lsort -unique $tree_buffers]
set root_buffer [lindex [lsort -integer -index 1 [lmap name $tree_buffers {
  regexp {^BUFx(\d+)} $name -> drive
  list $name $drive
}]] end 0]
set_cts_config -buf_list $tree_buffers -root_buf $root_buffer -distance_between_buffers 80

# CLOCK GATES
# The gates are sized with the tree, among the LVT ones only, so that the gated branches
# age like the trunk.
set_dont_use [get_lib_cells {*SEQ_RVT*/ICG* *SEQ_SLVT*/ICG*}]

# CLOCK TRANSITION
# The tree aims at 45 ps against the 50 ps limit at SS. Routing raised the worst slew at a
# register from 35 to 44 ps. An aim of 40 ps took one more buffer level and about 50 ps
# more insertion delay.
set_max_transition 45 -clock_path [all_clocks]

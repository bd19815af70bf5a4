# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, because a session with several corners
# loaded gave the fast view the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# CONSTRAINTS AND PARASITICS
# The grade settings follow the corner's role, as in sign-off.
set ::SIGNOFF_ROLE $::env(VIEW_ROLE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name rrg_$::env(VIEW_CORNER) $::env(VIEW_OUT)/rrg_$::env(VIEW_CORNER).lib

# ABSTRACT
# The abstract does not depend on the corner, so it is written with the slow view.
if {$::env(VIEW_ROLE) eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_OUT)/rrg.lef
}

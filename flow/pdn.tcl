# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M8 and M9 form the mesh over the whole core, M9 carries the block pins, and each VDD
# strap has its VSS strap close by (1.4 um on M9, 1.0 um on M8), so that a row segment of
# 9 um or more beside a macro still meets both. M8 runs along the rails, so a stack from a rail straight to M9
# would have to pass through the M8 strap of the other net, and every rail under an M8
# strap would be cut off. The rails are therefore joined by short vias to M3 straps right
# under the M9 straps, and M3 stacks to M8 only where the two cross. Between those
# crossings the columns under the M9 straps stay open on M4 to M7.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.396 -spacing 2.604 -pitch 10.8 -offset 2.602
# M8 runs at half the M9 pitch, so that the stacks from M3, limited below, are twice as
# many.
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.0 -pitch 5.4 -offset 2.0
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M3}
# A stack as tall as the whole crossing left a 0.39 x 1.53 um plate on M4 and M6 at every
# M3 and M8 crossing, over those layers' maximum widths of 480 nm and 640 nm (sign-off drc
# rules M4.W.2 and M6.W.2). Four rows of cuts keep the plates 0.39 um tall.
add_pdn_connect -grid core -layers {M3 M8} -cut_pitch 0.114 -max_rows 4
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# SRAM GRID
# Short vertical M5 straps join each macro's M4 bars and stack to the core's M8 straps
# where they cross, so that no via array runs along a bar and the vertical tracks over
# the macros stay open between the straps. The grid has no halo, so that the straps of
# abutting macros still reach the bars along their common edge.
set sram_masters {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [$master getName] ni $sram_masters} {
    lappend sram_masters [$master getName]
  }
}
define_pdn_grid -name sram -macro -cells $sram_masters -voltage_domains CORE -grid_over_boundary \
  -halo {0 0 0 0}
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 2.184 -pitch 4.8 -offset 1.2
add_pdn_connect -grid sram -layers {M4 M5}
# Five rows of cuts keep the M6 plates of these stacks under 640 nm; the whole crossing
# gave 1.54 um.
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114 -max_rows 5

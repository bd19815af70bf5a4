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

# SRAM FIELD
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / double($dbu)}]
set core_east [expr {[$core xMax] / double($dbu)}]
set core_south [expr {[$core yMin] / double($dbu)}]
set field_west $core_east
set field_east $core_west
set field_top $core_south
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    set field_west [expr {min($field_west, [$box xMin] / double($dbu))}]
    set field_east [expr {max($field_east, [$box xMax] / double($dbu))}]
    set field_top [expr {max($field_top, [$box yMax] / double($dbu))}]
  }
}

# VERTICAL STRAPS
# A VDD and VSS pair of M9 straps (4.6 um with its spacing) stands whole in each inset
# between the SRAM field and the core's west and east edges, so that the rows there meet
# both nets on M3 right under them. The pair's west edge goes to the middle of the range
# that fits both insets at the 10.8 um pitch. An offset gives a strap's centre line.
set pitch 10.8
set pair 4.6
set west_high [expr {$field_west - $core_west - $pair}]
set east_low [expr {fmod($field_east - $core_west, $pitch)}]
set east_high [expr {$east_low + ($core_east - $field_east) - $pair}]
set best {}
foreach shift [list 0.0 $pitch] {
  set low [expr {max(0.0, $east_low - $shift)}]
  set high [expr {min($west_high, $east_high - $shift)}]
  if {$high >= $low && ($best eq "" || $high - $low > [lindex $best 1] - [lindex $best 0])} {
    set best [list $low $high]
  }
}
if {$best eq ""} {
  utl::error FLW 932 [format "No M9 strap offset puts a whole pair in both insets (west up to %.2f um, east from %.2f to %.2f um)" \
    $west_high $east_low $east_high]
}
lassign $best low high
set strap_offset [expr {round((($low + $high) / 2.0 + 0.8) * 1000) / 1000.0}]
utl::report [format "M9 straps from %.3f um east of the core's west edge" $strap_offset]

define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M3 -width 0.396 -spacing 2.604 -pitch 10.8 -offset [expr {$strap_offset + 0.602}]
# M8 runs at half the M9 pitch, so that the stacks from M3, limited below, are twice as
# many. Its straps keep the place against the SRAM field that they had in release 1.x,
# where a VSS strap ends 0.64 um below the field's top edge and a VDD strap begins 0.36 um
# above it. With that edge under a strap, or midway between a pair, the SRAM grid's M5
# straps ran on past the edge to the next strap and their stacks shorted there (36 and
# 83 router markers on the revision's first layouts).
set m8_offset [expr {fmod($field_top - $core_south - 1.24 + 100 * 5.4, 5.4)}]
set m8_offset [expr {round($m8_offset * 1000) / 1000.0}]
utl::report [format "M8 straps from %.3f um above the core, SRAM field top at %.2f um" $m8_offset $field_top]
add_pdn_stripe -grid core -layer M8 -width 1.2 -spacing 1.0 -pitch 5.4 -offset $m8_offset
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 10.8 -offset $strap_offset -extend_to_boundary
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

# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# M9 carries the block pins. Each VDD strap has its VSS strap 1.4 um away, so that a row
# segment of 9 um or more beside a macro still meets both. The rails meet the M9 straps
# through stacked vias, kept to four cuts wide so that most of the vertical tracks under
# a strap stay open.
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.4 -pitch 10.8 -offset 2.0 -extend_to_boundary
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -cut_pitch 0.114 -max_columns 4

# SRAM GRID
# Short vertical M5 straps join each macro's M4 bars and stack to M8 straps over the macro,
# so that no via array runs along a bar. M8 stays over the macros because over the rows it
# would block the rail stacks of the other net. The grid has no halo, so that the straps
# of abutting macros still reach the bars along their common edge.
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
add_pdn_stripe -grid sram -layer M8 -width 0.8 -spacing 1.9 -pitch 5.4 -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M8} -cut_pitch 0.114
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

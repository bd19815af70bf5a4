read_db $::env(VIEW_DB)

# PHYSICAL-ONLY MASTERS
# Taps, endcaps, fill and decaps have no signal pin.
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signals 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] eq "SIGNAL"} {
        incr signals
      }
    }
    if {$signals == 0} {
      lappend physical_only [$master getName]
    }
  }
}
puts "physical-only masters: [llength $physical_only]"

# NETLISTS
# The logical netlist is the one for timing and simulation. The physical one adds every cell and
# the supply connections, for LVS at the top.
write_verilog -remove_cells $physical_only $::env(VIEW_OUT)/rrg.v
write_verilog -include_pwr_gnd $::env(VIEW_OUT)/rrg_physical.v

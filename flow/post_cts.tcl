# LEAF BUFFERS OF THE PLACEMENT BANDS
# The tree builder keeps its cells out of the placement bands, so a leaf buffer whose
# registers all stand in a port band was put outside it: the ack skid registers east of
# the SRAM field got their leaf buffers west of the last bank, 23 to 27 um away, and their
# clock slew reached 62 ps against the 50 ps limit at SS. Such a buffer joins the band's
# group and moves to the centre of its registers before the leaves are balanced.
set block [ord::get_db_block]
set banded 0
foreach net [$block getNets] {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } else {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![string match clkbuf* [$driver getName]] || [llength $loads] == 0} {
    continue
  }
  set group [[lindex $loads 0] getInst]
  set group [$group getGroup]
  if {$group eq "NULL"} {
    continue
  }
  set sum_x 0
  set sum_y 0
  set same 1
  foreach iterm $loads {
    set load [$iterm getInst]
    if {[$load getGroup] ne $group || ![[$load getMaster] isSequential]} {
      set same 0
      break
    }
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  if {!$same} {
    continue
  }
  set x [expr {$sum_x / [llength $loads]}]
  set y [expr {$sum_y / [llength $loads]}]
  lassign [$driver getLocation] driver_x driver_y
  if {abs($driver_x - $x) + abs($driver_y - $y) > 10 * [$block getDbUnitsPerMicron]} {
    $group addInst $driver
    $driver setLocation $x $y
    incr banded
  }
}
detailed_placement
utl::report "Leaf buffers moved into their registers' placement band: $banded"

# DRIVERS INSIDE THE TREE
# Sized before the leaves are balanced, so that the balance counts their delays, and again
# after it, since its rounds resize and reconnect tree cells.
source [file join [file dirname [info script]] clock_drivers.tcl]
size_clock_drivers "before the balance" placement 42.0
detailed_placement

# LEAF BALANCE
# The leaves are evened out on the legalized tree, before any timing repair. The tree is
# saved here for the skew and insertion figures right after it is built.
estimate_parasitics -placement
source $::env(CLOCK_BALANCE_TCL)
detailed_placement
size_clock_drivers "after the balance" placement 42.0
detailed_placement
write_db $::env(RESULTS_DIR)/4_1_tree.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/4_1_tree.sdc

# PORT BUDGETS FROM THE TREE
# The constraints are read again so that every port budget counts from the mean clock
# arrival of the built tree.
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]

# INPUTS LEFT UNBUFFERED
# The port buffering passes over an input whose loads lie next to its pin, such as rst_reg_n
# beside its synchronizer, and sign-off wants a buffer at every switching port. An input that
# still reaches a cell other than a buffer or an inverter gets one here, kept from the
# repairs, which took it out again on the reset path. The detailed placement after the timing
# repair legalizes it.
set clock_ports {}
foreach clock [all_clocks] {
  lappend clock_ports {*}[get_full_name [get_property $clock sources]]
}
set added 0
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {[$bterm getIoType] ne "INPUT" || $net eq "NULL" || [$bterm getName] in $clock_ports || [$net isDoNotTouch]} {
    continue
  }
  set direct 0
  foreach iterm [$net getITerms] {
    if {![regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      set direct 1
    }
  }
  if {$direct} {
    set buffer [insert_buffer -net [$net getName] -buffer_cell BUFx3_ASAP7_75t_R -buffer_name port_buffer]
    set_dont_touch $buffer
    incr added
  }
}
utl::report "Inputs buffered at their pins after the port buffering: $added"
estimate_parasitics -placement

# THE TREE STAYS WHERE IT WAS BUILT
# From here on the tree buffers and clock gates are fixed, so that no repair or legalization
# moves them. The repairs legalize their own buffers, and the tree cells among them are
# otherwise pushed aside: up to 21 um for the root buffer of a gated branch of the egress
# output slices, which lengthens its net and raises the slew at its five leaf buffers by
# 12 to 15 ps on the placement estimate.
set tree_cells [lmap inst [clock_tree_cells] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  $inst setPlacementStatus FIRM
  set inst
}]
utl::report "Clock tree cells fixed in place: [llength $tree_cells]"

# DESIGN REPAIR
# The scan enable tree is repaired here for the first time.
repair_design
estimate_parasitics -placement

# TIMING REPAIR
# The wires from the receive input buffers to the first register stage are open to this
# repair alone: their flops are clocked behind clock gates, later than the mean arrival
# that the input budget counts from, so they need hold buffers at the flop. Design repair
# stays off them, since it would price them by the average layer and put repeaters in the
# channels beside their columns.
set rx_wires [lmap net [[ord::get_db_block] getNets] {
  if {![string match rx_in_buffered* [$net getName]] || ![$net isDoNotTouch]} continue
  set net
}]
foreach net $rx_wires {
  $net setDoNotTouch 0
}
source [file join [file dirname [info script]] hold_repair.tcl]
repair_timing_helper
foreach net $rx_wires {
  $net setDoNotTouch 1
}
utl::report "Receive first-stage wires open to the timing repair: [llength $rx_wires]"
detailed_placement
check_placement -verbose

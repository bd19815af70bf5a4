# POWER ESTIMATE AT GLOBAL ROUTE
# Prices a layout stage with the workload's activity, so that layout levers can be
# compared before detailed routing. It reads the stage's database, the TT libraries of
# the three thresholds and the SRAM views, the functional constraints with the clocks
# propagated, and the activity that sign-off's activity check wrote for every pin of the
# last signed layout. Wires are priced from the global routes, or from the
# placement where the stage has none.
#   ESTIMATE_LAYOUT   the stage database (.odb)
#   ESTIMATE_LIBS     Liberty files, TT
#   ESTIMATE_SDC      constraints of the functional mode
#   ESTIMATE_ACTIVITY activity file (Tcl, ::so::activity by pin name)
#   ESTIMATE_RC       the platform's wire values
#   ESTIMATE_WIRES    global_routing or placement
foreach var {ESTIMATE_LAYOUT ESTIMATE_LIBS ESTIMATE_SDC ESTIMATE_ACTIVITY ESTIMATE_RC ESTIMATE_WIRES} {
  if {![info exists ::env($var)] || $::env($var) eq ""} {
    puts "power_estimate: FAIL: $var is not set"
    exit 1
  }
}
foreach path [concat $::env(ESTIMATE_LAYOUT) $::env(ESTIMATE_LIBS) $::env(ESTIMATE_SDC) $::env(ESTIMATE_ACTIVITY)] {
  if {![file exists $path]} {
    puts "power_estimate: FAIL: no file $path"
    exit 1
  }
}
foreach lib $::env(ESTIMATE_LIBS) { read_liberty $lib }
read_db $::env(ESTIMATE_LAYOUT)
set ::clock_tree_built 1
read_sdc $::env(ESTIMATE_SDC)
set_propagated_clock [all_clocks]
source $::env(ESTIMATE_RC)
estimate_parasitics -$::env(ESTIMATE_WIRES)
# The activity file gives transitions per second and the duty of each pin and port, in
# the calls of the sign-off's timer; here they are given to set_power_activity as densities
# in the library's time unit, the picosecond.
namespace eval ::so {}
namespace eval ::sta {}
# Cells that the layout steps add are numbered in the order in which each run makes them,
# so a name of the signed layout names another cell in another run: their pins are left to
# the activity that propagates from the netlist's own cells and the ports.
# Clock pins take the activity that the clock and its gates give them in this layout, so that
# a register put behind a gate since is priced as gated.
proc ::sta::set_power_pin_activity {pin density duty} {
  set name [get_full_name $pin]
  if {[regexp {^(rebuffer|load_slew|hold|remap|output|input|clkbuf|clkload|scan_en|split|wire)[0-9_]} $name]
      || [regexp {[./](CLK|GCLK|clk)$} $name]} {
    return
  }
  set_power_activity -pins $pin -density [expr {$density * 1e-12}] -duty $duty
}
proc ::sta::set_power_input_port_activity {port density duty} {
  set_power_activity -input_ports $port -density [expr {$density * 1e-12}] -duty $duty
}
report_units
source $::env(ESTIMATE_ACTIVITY)

# Power by group: the SRAMs, the clock network and the rest, as report_power splits it,
# and the total of the standard cells.
report_power
set cells 0.0
set macros 0.0
set count 0
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[string match TAPCELL* $cell] || [string match FILLER* $cell] || [string match DECAP* $cell]} continue
  set total [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  if {[string match fakeram* $cell]} {
    set macros [expr {$macros + $total}]
  } else {
    set cells [expr {$cells + $total}]
    incr count
  }
}
puts [format "estimate cells %.3f mW in %d instances, SRAM Liberty %.3f mW" [expr {$cells * 1e3}] $count [expr {$macros * 1e3}]]

# Instances added by the layout steps, by the stem of their names (the stem before the
# number), with their area and power; the netlist's own cells, flops apart, as "netlist".
array set group_count {}
array set group_area {}
array set group_power {}
foreach inst [get_cells *] {
  set cell [get_property $inst ref_name]
  if {[regexp {^(TAPCELL|FILLER|DECAP|fakeram)} $cell]} continue
  set name [get_full_name $inst]
  if {[regexp {^([a-z_]+?)_?[0-9]+$} $name -> stem]} {
    set group $stem
  } elseif {[get_property [get_lib_cells */$cell] is_sequential]} {
    set group flops
  } else {
    set group netlist
  }
  set master [[ord::get_db] findMaster $cell]
  set area [expr {[$master getWidth] * [$master getHeight] / 1e6}]
  set power [lindex [sta::instance_power $inst [sta::cmd_scene]] 3]
  foreach {array value} [list group_count 1 group_area $area group_power $power] {
    if {![info exists ${array}($group)]} { set ${array}($group) 0 }
    set ${array}($group) [expr {[set ${array}($group)] + $value}]
  }
}
foreach group [lsort [array names group_count]] {
  puts [format "group %-14s %6d cells %9.1f um2 %7.3f mW" $group $group_count($group) $group_area($group) [expr {$group_power($group) * 1e3}]]
}
exit 0

# CONSTRAINT CHECKS
source [file join [file dirname [info script]] flow_checks.tcl]
check_constraints_match $::env(FLOW_CONSTRAINTS)
check_constrained_endpoints

# CELL AREA WITH SCAN FLOPS
# The flops are swapped to their scan twins only after the floorplan, so the core is
# sized with the twins' area to keep utilization at target once they are in.
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQNx(\d)_(.*)$} [$master getName] -> drive suffix]} {
    set twin [$db findMaster SDFHx${drive}_$suffix]
    if {$twin ne "NULL"} {
      set master $twin
    }
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / ($dbu * $dbu)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}

# CORE OUTLINE
# The outline of release 2.0 was derived at its RTL freeze from the frozen netlist: the
# height rounded up to an even number of rows and the width to the nearest site at 1.2:1
# for 52% of cells (with scan flops) and macros, 207.36 x 172.80 um. It stays fixed for the
# release, as the integration notes give it, so long as a netlist of the frozen RTL still
# fills it within half a point of 52%; outside that window it is derived again. A width of
# whole strap pitches (10.8 um) would move utilization in steps of about five points,
# which the 52% start cannot take.
set utilization 0.52
set core_width 207.36
set core_height 172.80
set margin 2.16
set reached [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($reached - $utilization) > 0.005} {
  utl::error FLW 931 [format "The core of %.2f x %.2f um holds %.2f%% of cells and macros, outside %.0f%% +- 0.5; derive the outline again" \
    $core_width $core_height [expr {100 * $reached}] [expr {100 * $utilization}]]
}
set die_width [expr {$core_width + 2 * $margin}]
set die_height [expr {$core_height + 2 * $margin}]

set ::env(DIE_AREA) [list 0 0 $die_width $die_height]
set ::env(CORE_AREA) [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
unset -nocomplain ::env(CORE_UTILIZATION)

utl::report [format "Cells %.0f um2 with scan flops, macros %.0f um2" $cell_area $macro_area]
utl::report [format "Core %.2f x %.2f um at %.1f%% utilization" $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]]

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
# The height is rounded up to an even number of rows and the width to the nearest site at
# 1.2:1, which leaves utilization a little under target. A width of whole strap pitches
# (10.8 um) would move utilization in steps of about five points, which the 52% start
# cannot take.
set utilization 0.52
set aspect_ratio 1.2
set row_pair 0.54
set site 0.054
set margin 2.16
set core_area [expr {($cell_area + $macro_area) / $utilization}]
set core_height [expr {$row_pair * ceil(sqrt($core_area / $aspect_ratio) / $row_pair - 1e-6)}]
set core_width [expr {$site * round($aspect_ratio * $core_height / $site)}]
set reached [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]
if {abs($reached - $utilization) > 0.005} {
  utl::error FLW 931 [format "A core of %.2f x %.2f um holds %.2f%% of cells and macros, not %.0f%%" \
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

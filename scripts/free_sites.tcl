# Free sites of a routed layout around the cells of each unit named in UNITS, in square windows of the half
# widths in HALF_WIDTHS (um) about the unit's centre. In a finished layout the free sites are those that
# fillers hold.
foreach name {LAYOUT CHECK_LEFS UNITS HALF_WIDTHS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "free_sites: FAIL: $name is not set"
    exit 1
  }
}
if {![file exists $::env(LAYOUT)]} {
  puts "free_sites: FAIL: no layout $::env(LAYOUT)"
  exit 1
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(LAYOUT)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]

proc overlap {box x1 y1 x2 y2} {
  set width [expr {min([$box xMax], $x2) - max([$box xMin], $x1)}]
  set height [expr {min([$box yMax], $y2) - max([$box yMin], $y1)}]
  expr {$width > 0 && $height > 0 ? $width * $height : 0}
}

set fillers {}
set cells {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  if {[$master isFiller] || [string match FILLER* [$inst getName]]} {
    lappend fillers [$inst getBBox]
  } else {
    lappend cells [list [$inst getName] [$inst getBBox]]
  }
}
if {[llength $fillers] == 0} {
  puts "free_sites: FAIL: the layout has no fillers, so its free sites are not marked"
  exit 1
}

puts "unit centre_x_um centre_y_um half_width_um free_um2 cells_um2 free_share"
foreach unit $::env(UNITS) {
  set count 0
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $cells {
    lassign $entry name box
    if {[string match ${unit}.* $name]} {
      incr count
      set sum_x [expr {$sum_x + ([$box xMin] + [$box xMax]) / 2.0}]
      set sum_y [expr {$sum_y + ([$box yMin] + [$box yMax]) / 2.0}]
    }
  }
  if {$count == 0} {
    puts "free_sites: FAIL: no cell of $unit"
    exit 1
  }
  set x [expr {$sum_x / $count}]
  set y [expr {$sum_y / $count}]
  foreach half $::env(HALF_WIDTHS) {
    set reach [expr {$half * $dbu}]
    lassign [list [expr {$x - $reach}] [expr {$y - $reach}] [expr {$x + $reach}] [expr {$y + $reach}]] x1 y1 x2 y2
    set free 0.0
    foreach box $fillers {
      set free [expr {$free + [overlap $box $x1 $y1 $x2 $y2]}]
    }
    set used 0.0
    foreach entry $cells {
      set used [expr {$used + [overlap [lindex $entry 1] $x1 $y1 $x2 $y2]}]
    }
    set free [expr {$free / $dbu / $dbu}]
    set used [expr {$used / $dbu / $dbu}]
    puts [format "%s %.1f %.1f %s %.0f %.0f %.2f" $unit [expr {$x / $dbu}] [expr {$y / $dbu}] $half $free $used \
      [expr {$free / ($free + $used)}]]
  }
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 3_place.odb 3_place.sdc
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]

# INSTANCES
set counts [dict create cells 0 flops 0 buffers 0 slvt 0 physical 0 macros 0]
set flop_flavors [dict create]
set cell_area 0.0
set macro_boxes {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  if {[$master isBlock]} {
    dict incr counts macros
    lappend macro_boxes [$inst getBBox]
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP CORE_SPACER} || [string match TAPCELL* $name]} {
    dict incr counts physical
    continue
  }
  dict incr counts cells
  set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / ($dbu * $dbu)}]
  if {[string match *_SL [$master getName]]} {
    dict incr counts slvt
  }
  if {[$master isSequential]} {
    dict incr counts flops
    regexp {_([A-Z]+)$} $name -> flavor
    dict incr flop_flavors $flavor
  } elseif {[regexp {^(BUF|INV|HB)} $name]} {
    dict incr counts buffers
  }
}
puts "PLACED instances [dict get $counts cells] (flops [dict get $counts flops],\
  buffers and inverters [dict get $counts buffers]), taps and endcaps [dict get $counts physical],\
  macros [dict get $counts macros]"
puts [format "PLACED SLVT share %.1f%% of the cells" [expr {100.0 * [dict get $counts slvt] / [dict get $counts cells]}]]
puts "PLACED flops and clock gates by threshold (L LVT, R RVT, SL SLVT): $flop_flavors"
report_design_area

# TIMING AT SS
# The slow corner binds setup, so the setup figures below are its own.
estimate_parasitics -placement
report_worst_slack -max
report_tns -max
report_clock_min_period
report_checks -path_delay max -format full_clock_expanded -fields {slew cap fanout} -digits 1

# WORST PATHS BY UNIT
# The 20 worst endpoints, each with the unit of its start and its end. A name without a unit
# prefix is a port or a cell that placement added at the top.
proc unit_of {name} {
  if {[regexp {^(u_[^./]+)} $name -> unit]} {
    return $unit
  }
  return [expr {[string first / $name] < 0 ? "port" : "top"}]
}
set worst_file [open $::env(REPORTS_DIR)/3_place_worst_paths.txt w]
puts $worst_file [format "%9s  %-16s %-16s %5s  %s" slack_ps start_unit end_unit cells "startpoint -> endpoint"]
set path_ends [find_timing_paths -path_delay max -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
set unit_worst [dict create]
set unit_count [dict create]
foreach path_end [lrange $path_ends 0 19] {
  set start [get_full_name [get_property $path_end startpoint]]
  set end [get_full_name [get_property $path_end endpoint]]
  set slack [get_property $path_end slack]
  set cells {}
  foreach point [get_property $path_end points] {
    set pin [get_property $point pin]
    if {![get_property $pin is_port]} {
      lappend cells [get_full_name [get_cells -of_objects $pin]]
    }
  }
  set cell_count [expr {max([llength [lsort -unique $cells]] - 1, 0)}]
  set key "[unit_of $start] -> [unit_of $end]"
  puts $worst_file [format "%9.1f  %-16s %-16s %5d  %s -> %s" $slack [unit_of $start] [unit_of $end] $cell_count $start $end]
  if {![dict exists $unit_worst $key] || [dict get $unit_worst $key] > $slack} {
    dict set unit_worst $key $slack
  }
  dict incr unit_count $key
}
puts $worst_file "\nBy unit, start -> end: paths among the 20, worst slack in ps"
dict for {key count} $unit_count {
  puts $worst_file [format "  %-36s %3d %9.1f" $key $count [dict get $unit_worst $key]]
}
close $worst_file

# SCAN ENABLE TREE
set level 0
set frontier [list [[$block findBTerm scan_en] getNet]]
set buffers 0
while {[llength $frontier] > 0 && $level < 32} {
  set next {}
  set widest 0
  foreach net $frontier {
    set loads 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      incr loads
      set inst [$iterm getInst]
      if {[regexp {^(BUF|INV|HB)} [[$inst getMaster] getName]]} {
        incr buffers
        lappend next [[$inst findITerm Y] getNet]
      }
    }
    set widest [expr {max($widest, $loads)}]
  }
  puts "SCAN_EN level $level: [llength $frontier] nets, largest fanout $widest"
  set frontier $next
  incr level
}
puts "SCAN_EN tree of $buffers buffers in $level levels"

# DENSITY MAP
# Cell area over free row area in bins of 10.8 um, north at the top. A hash marks a bin
# that is mostly macro.
set bin [expr {round(10.8 * $dbu)}]
set columns [expr {int(ceil(double([$core dx]) / $bin))}]
set rows [expr {int(ceil(double([$core dy]) / $bin))}]
set used [dict create]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    continue
  }
  lassign [$inst getLocation] x y
  set key [list [expr {($x - [$core xMin]) / $bin}] [expr {($y - [$core yMin]) / $bin}]]
  dict incr used $key [expr {[$master getWidth] * [$master getHeight]}]
}
set free [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  set row_bin [expr {([$box yMin] - [$core yMin]) / $bin}]
  set first [expr {([$box xMin] - [$core xMin]) / $bin}]
  set last [expr {([$box xMax] - 1 - [$core xMin]) / $bin}]
  for {set column $first} {$column <= $last} {incr column} {
    set left [expr {max([$box xMin], [$core xMin] + $column * $bin)}]
    set right [expr {min([$box xMax], [$core xMin] + ($column + 1) * $bin)}]
    dict incr free [list $column $row_bin] [expr {($right - $left) * [$box dy]}]
  }
}
puts "DENSITY map, percent of free row area, bins of 10.8 um"
for {set row [expr {$rows - 1}]} {$row >= 0} {incr row -1} {
  set line ""
  for {set column 0} {$column < $columns} {incr column} {
    set key [list $column $row]
    set area [expr {[dict exists $free $key] ? [dict get $free $key] : 0}]
    set left [expr {[$core xMin] + $column * $bin}]
    set bottom [expr {[$core yMin] + $row * $bin}]
    set bin_area [expr {(min($left + $bin, [$core xMax]) - $left) * (min($bottom + $bin, [$core yMax]) - $bottom)}]
    if {$area < 0.3 * $bin_area} {
      append line "  #"
    } else {
      set share [expr {[dict exists $used $key] ? 100.0 * [dict get $used $key] / $area : 0}]
      append line [format " %2.0f" [expr {min($share, 99)}]]
    }
  }
  puts "DENSITY $line"
}

# GLOBAL ROUTE
global_route -congestion_report_file $::env(REPORTS_DIR)/3_place_congestion.rpt -allow_congestion

# RECEIVE INPUT TRANSITIONS
# Transition at SS with the trial route's parasitics, at each buffer of the north band (the
# pin's own wire) and at the first-stage flops that the buffer drives over the field.
estimate_parasitics -global_routing
set limit 80.0
set pin_slews {}
set far_slews {}
set offenders {}
foreach inst [[$block findGroup rx_entry] getInsts] {
  set name [$inst getName]
  set slew [get_property [get_pins $name/A] slew_max]
  lappend pin_slews $slew
  if {$slew > $limit} {
    lappend offenders "$name/A [format %.1f $slew]"
  }
  foreach iterm [[[$inst findITerm Y] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      set slew [get_property [get_pins [$iterm getName]] slew_max]
      lappend far_slews $slew
      if {$slew > $limit} {
        lappend offenders "[$iterm getName] [format %.1f $slew]"
      }
    }
  }
}
foreach {label slews} [list "pin wires" $pin_slews "wires over the field" $far_slews] {
  set over [llength [lmap slew $slews {if {$slew <= $limit} continue; set slew}]]
  puts [format "RX_TRANSITION %s: %d loads, worst %.1f ps, %d over %.0f ps" $label [llength $slews] \
    [tcl::mathfunc::max {*}$slews] $over $limit]
}
foreach offender [lrange $offenders 0 19] {
  puts "RX_TRANSITION over the limit: $offender"
}

# RECEIVE BUS OVER THE SRAM FIELD
# The wire from the north band buffer of each rx_in pin runs to the first stage in the band
# below the field. Its guides over the macros should be vertical, on M5 or M7.
set straight 0
set bent 0
set beside 0
set layers [dict create]
foreach bterm [$block getBTerms] {
  if {![string match rx_in_data* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set loads [$net getITerms]
  if {[llength $loads] == 1 && [[[lindex $loads 0] getInst] findITerm Y] ne "NULL"} {
    set net [[[[lindex $loads 0] getInst] findITerm Y] getNet]
  }
  set low inf
  set high -inf
  foreach guide [$net getGuides] {
    set box [$guide getBox]
    set over 0
    foreach macro $macro_boxes {
      if {[$box xMin] < [$macro xMax] && [$box xMax] > [$macro xMin] && [$box yMin] < [$macro yMax]
          && [$box yMax] > [$macro yMin]} {
        set over 1
      }
    }
    if {!$over} {
      continue
    }
    set layer [[$guide getLayer] getName]
    dict incr layers $layer
    set low [expr {min($low, [$box xMin])}]
    set high [expr {max($high, [$box xMax])}]
  }
  if {$high < $low} {
    incr beside
  } elseif {$high - $low <= 2 * $dbu} {
    incr straight
  } else {
    incr bent
  }
}
puts "RX_BUS over the macros: $straight nets within a 2 um column, $bent wider, $beside not over a macro;\
  guides by layer: $layers"

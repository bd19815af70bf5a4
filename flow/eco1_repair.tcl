source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_1_patch.odb 7_1_patch.sdc

set block [ord::get_db_block]
set prefix $::env(ECO_PREFIX)
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]
set_propagated_clock [all_clocks]

# The tree step's wire setting, so that the new leaves are judged as the tree was built.
set_wire_rc -clock -layer M5
estimate_parasitics -placement

# RELEASED CELLS
# Every cell that the released layout had is locked through this stage, so that only new cells move.
set stream [open $::env(REPORTS_DIR)/eco1_added.txt]
foreach name [split [string trim [read $stream]] "\n"] {
  set added($name) 1
}
close $stream
# The new flops and scan enable buffers are locked too, and the clock buffers once they are sized: the
# repairs' legalization pushed unlocked new flops up to 45 um from their clock groups.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![info exists added($name)]} {
    set released($name) 1
  } elseif {![[$inst getMaster] isSequential] && ![string match ${prefix}scan_en* $name]} {
    continue
  }
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# LEAF BALANCE
# Free-running leaves of the released tree arrive over a spread of the tree's skew, so each new leaf buffer is
# fed from the branch net of a near released leaf whose flops arrive within a few picoseconds of the mean of
# all released core registers, and then takes the size that brings its own flops nearest to that mean.
set released_sum 0.0
set released_count 0
set new_flops [dict create]
set leaf_sums [dict create]
foreach pin [all_registers -rise_clock clk_core -clock_pins] {
  set net [get_full_name [get_nets -of_objects $pin]]
  if {[string match ${prefix}clk_leaf_* $net]} {
    dict lappend new_flops $net $pin
    continue
  }
  set late [get_property $pin arrival_max_rise]
  if {[string is double -strict $late]} {
    set released_sum [expr {$released_sum + $late}]
    incr released_count
    dict lappend leaf_sums $net $late
  }
}
set target [expr {$released_sum / $released_count}]
utl::report [format "Mean clock arrival at %d released core registers: %.1f ps" $released_count $target]

proc mean_arrival {pins} {
  set sum 0.0
  foreach pin $pins {
    set sum [expr {$sum + [get_property $pin arrival_max_rise]}]
  }
  return [expr {$sum / [llength $pins]}]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Released free-running leaves near the mean, with the branch net that feeds each.
set window $::env(ECO_LEAF_WINDOW)
set branches {}
dict for {net_name arrivals} $leaf_sums {
  set leaf [driver_of [$block findNet $net_name]]
  if {$leaf eq "" || ![string match clkbuf_leaf_*_clk_core [$leaf getName]]} {
    continue
  }
  set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
  if {abs($mean - $target) > $window} {
    continue
  }
  set branch [[$leaf findITerm A] getNet]
  set feeder [driver_of $branch]
  if {$feeder eq "" || ![string match clkbuf_* [$feeder getName]]} {
    continue
  }
  lappend branches [concat [list $branch] [$leaf getLocation]]
}
utl::report "Released free-running leaves within $window ps of the mean: [llength $branches]"

# Pairs of a new leaf and a branch are taken nearest first, each branch taking at most ECO_LEAF_SHARE new
# leaves, so that no leaf is left to a far branch while a near one feeds another leaf that had a choice.
set share $::env(ECO_LEAF_SHARE)
set pairs {}
foreach net_name [dict keys $new_flops] {
  set buffer [driver_of [$block findNet $net_name]]
  lassign [$buffer getLocation] x y
  foreach entry $branches {
    lassign $entry branch leaf_x leaf_y
    lappend pairs [list [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}] $net_name [$branch getName]]
  }
}
set chosen [dict create]
set uses [dict create]
foreach pair [lsort -integer -index 0 $pairs] {
  lassign $pair distance net_name branch_name
  if {[dict exists $chosen $net_name]
      || ([dict exists $uses $branch_name] && [dict get $uses $branch_name] >= $share)} {
    continue
  }
  dict set chosen $net_name [list $branch_name $distance]
  dict incr uses $branch_name
}

set sizes $::env(ECO_LEAF_SIZES)
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set reach [expr {$::env(ECO_LEAF_REACH) * $dbu}]
set far {}
foreach net_name [lsort -dictionary [dict keys $new_flops]] {
  lassign [dict get $chosen $net_name] branch_name distance
  set buffer [driver_of [$block findNet $net_name]]
  set input [$buffer findITerm A]
  $input disconnect
  if {$distance > $reach} {
    lappend far [concat [list $buffer] [$buffer getLocation]]
    continue
  }
  $input connect [$block findNet $branch_name]
}

# BRANCHES OF THEIR OWN
# Where every suitable branch is far or full, the long wire or the load would make the new leaves late and
# slow. Such leaves are taken in groups of ECO_COPY_LEAVES in order of place, and each group gets a branch
# buffer of its own beside it, a copy of a near suitable branch's driver fed from that driver's input net, so
# that the group sits at the branch level of the tree with the long wire one level up. An input net takes at
# most ECO_COPY_SHARE copies.
set band [expr {5.4 * $dbu}]
set copy_leaves $::env(ECO_COPY_LEAVES)
set copy_share $::env(ECO_COPY_SHARE)
set far [lmap entry [lsort -integer -index 2 [lsort -integer -index 1 $far]] {lindex $entry 0}]
set group_count [expr {([llength $far] + $copy_leaves - 1) / $copy_leaves}]
set copies [dict create]
set new_branches {}
for {set index 0} {$index < $group_count} {incr index} {
  set members [lrange $far [expr {$index * $copy_leaves}] [expr {($index + 1) * $copy_leaves - 1}]]
  set sum_x 0
  set sum_y 0
  foreach leaf $members {
    lassign [$leaf getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set best ""
  foreach entry $branches {
    lassign $entry branch leaf_x leaf_y
    set feeder [driver_of $branch]
    set feed [[$feeder findITerm A] getNet]
    if {[dict exists $copies [$feed getName]] && [dict get $copies [$feed getName]] >= $copy_share} {
      continue
    }
    lassign [$feeder getLocation] feeder_x feeder_y
    set distance [expr {abs($feeder_x - $x) + abs($feeder_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $feeder
      set best_distance $distance
    }
  }
  set feed [[$best findITerm A] getNet]
  dict incr copies [$feed getName]
  set net [odb::dbNet_create $block ${prefix}clk_branch_$index]
  $net setSigType CLOCK
  set copy [odb::dbInst_create $block [$best getMaster] ${prefix}clkbuf_branch_$index]
  [$copy findITerm A] connect $feed
  [$copy findITerm Y] connect $net
  $copy setLocation $x $y
  $copy setPlacementStatus PLACED
  foreach leaf $members {
    [$leaf findITerm A] connect $net
  }
  utl::report [format "%s: copy of %s, %.0f um from it, feeds %d new leaves" [$copy getName] [$best getName] \
    [expr {$best_distance / $dbu}] [llength $members]]
  lappend new_branches $copy
}

estimate_parasitics -placement

foreach net_name [lsort -dictionary [dict keys $new_flops]] {
  lassign [dict get $chosen $net_name] branch_name distance
  set pins [dict get $new_flops $net_name]
  set buffer [driver_of [$block findNet $net_name]]
  set branch_name [[[$buffer findITerm A] getNet] getName]
  set best_size ""
  foreach size $sizes {
    replace_cell [$buffer getName] $size
    set error [expr {abs([mean_arrival $pins] - $target)}]
    if {$best_size eq "" || $error < $best_error} {
      set best_size $size
      set best_error $error
    }
  }
  replace_cell [$buffer getName] $best_size
  utl::report [format "%s: %s from %s, %.0f um away, mean arrival %.1f ps at %d flops" [$buffer getName] \
    $best_size $branch_name [expr {$distance / $dbu}] [mean_arrival $pins] [llength $pins]]
}

# The sized leaf buffers and the branch copies are legalized, and then locked.
detailed_placement
foreach inst [$block getInsts] {
  if {[string match ${prefix}clkbuf* [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}

# REPAIR OF THE NEW LOGIC
# Released cells and the nets that touch no new cell are kept from the repairs, so that only the new logic and
# the released nets that now feed it are buffered and sized.
set kept_cells {}
set kept_nets {}
foreach inst [$block getInsts] {
  if {![info exists added([$inst getName])] && ![$inst isDoNotTouch]} {
    $inst setDoNotTouch 1
    lappend kept_cells $inst
  }
}
foreach net [$block getNets] {
  if {[$net isDoNotTouch] || [$net isSpecial]} {
    continue
  }
  set touches 0
  foreach iterm [$net getITerms] {
    if {![[$iterm getInst] isDoNotTouch]} {
      set touches 1
      break
    }
  }
  if {!$touches} {
    $net setDoNotTouch 1
    lappend kept_nets $net
  }
}
utl::report "Kept from repair: [llength $kept_cells] cells, [llength $kept_nets] nets"


set_wire_rc -clock -layer M5
estimate_parasitics -placement
repair_design -slew_margin 10
estimate_parasitics -placement
source $::env(ECO_TIMING_REPAIR_TCL)
estimate_parasitics -placement
report_checks -path_delay max -group_path_count 5 -format full_clock_expanded -fields {slew cap fanout} \
  > $::env(REPORTS_DIR)/7_2_repair_setup.rpt
report_worst_slack -max
report_worst_slack -min
report_tns

foreach inst $kept_cells {
  $inst setDoNotTouch 0
}
foreach net $kept_nets {
  $net setDoNotTouch 0
}

# LEGALIZATION
# Buffers and resized cells of the repair are legalized with the released cells still locked.
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

write_db $::env(RESULTS_DIR)/7_2_repair.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_2_repair.sdc

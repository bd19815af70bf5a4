source $::env(SCRIPTS_DIR)/load.tcl
load_design 7_0_start.odb 7_0_start.sdc
source [file join [file dirname [info script]] scan.tcl]
source $::env(ECO_CONES_TCL)

set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
set prefix $::env(ECO_PREFIX)

# Each ECO cell not in the released layout is named with the prefix, except the new registers, which keep
# the names of the patched netlist for the equivalence proof.
proc must {value message} {
  if {$value eq "NULL" || $value eq ""} {
    utl::error FLW 980 $message
  }
  return $value
}

proc report_list {name items} {
  set stream [open $::env(REPORTS_DIR)/eco1_$name.txt w]
  foreach item $items {
    puts $stream $item
  }
  close $stream
}

# FILLERS OUT
remove_fillers
set start_cells [lsort [lmap inst [$block getInsts] {$inst getName}]]

# NEW CELLS
# New registers become scan flops of the same drive, as the flow's swap makes them.
set added_flops [lsort $eco_added_flops]
set new_cells {}
foreach cell $eco_cells {
  lassign $cell name master_name
  if {[lsearch -exact -sorted $added_flops $name] >= 0} {
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} $master_name -> drive]} {
      utl::error FLW 981 "New register $name is a $master_name, which has no scan twin."
    }
    set master_name SDFHx${drive}_ASAP7_75t_L
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error FLW 982 "$name is already in the layout."
  }
  set master [must [$db findMaster $master_name] "No cell $master_name for $name."]
  lappend new_cells [odb::dbInst_create $block $master $name]
}
utl::report "Cells added: [llength $new_cells], [llength $added_flops] of them registers"

# NETS
proc net_of {reference} {
  global block prefix
  lassign $reference kind first second
  switch $kind {
    new {
      set net [$block findNet $first]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $first]
      }
      return $net
    }
    pin {
      set inst [must [$block findInst $first] "No cell $first in the layout."]
      set iterm [must [$inst findITerm $second] "$first has no pin $second."]
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block ${prefix}${first}_$second]
        $iterm connect $net
      }
      return $net
    }
    port {
      return [port_net $first]
    }
  }
  utl::error FLW 983 "Unknown net reference $reference."
}

# The scan input that a net reaches, through the hold buffers and inverters of a chain.
proc next_scan_input {net} {
  set nets [list $net]
  set seen [dict create]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    if {$net eq "NULL" || [dict exists $seen [$net getName]]} {
      continue
    }
    dict set seen [$net getName] 1
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        continue
      }
      set master [[$iterm getInst] getMaster]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        return $iterm
      }
      if {[regexp {^(BUF|HB|INV)} [$master getName]] && [[$iterm getMTerm] getName] eq "A"} {
        lappend nets [[[$iterm getInst] findITerm Y] getNet]
      }
    }
  }
  return ""
}

foreach connection $eco_connections {
  lassign $connection name pin reference
  set inst [must [$block findInst $name] "No cell $name in the layout."]
  set iterm [must [$inst findITerm $pin] "$name has no pin $pin."]
  $iterm connect [net_of $reference]
}

set orphan_nets {}
set lost_pins {}

# REWIRED INPUTS
# The changed registers and macro inputs keep their cells, sizes and places; only their inputs move to the new
# logic.
foreach rewire $eco_rewired {
  lassign $rewire name pin reference
  set inst [must [$block findInst $name] "No register $name in the layout."]
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    lappend orphan_nets [$iterm getNet]
    lappend lost_pins [[$iterm getNet] getName]
  }
  $iterm disconnect
  $iterm connect [net_of $reference]
}
utl::report "Register and macro inputs rewired: [llength $eco_rewired]"

# REMOVED REGISTERS
# Each leaves its scan chain, whose next flop takes the removed flop's scan input.
set removed_flops {}
foreach name $eco_removed_flops {
  set inst [must [$block findInst $name] "No register $name in the layout."]
  set scan_in [[$inst findITerm SI] getNet]
  set output [[$inst findITerm QN] getNet]
  if {[llength [$output getBTerms]] > 0} {
    utl::error FLW 984 "$name ends a scan chain at a port."
  }
  set follower [next_scan_input $output]
  if {$follower eq ""} {
    utl::error FLW 985 "$name feeds no scan input."
  }
  lappend orphan_nets [$follower getNet]
  lappend lost_pins [[$follower getNet] getName]
  $follower disconnect
  $follower connect $scan_in
  lappend removed_flops $name
  foreach pin {D SE} {
    if {[set net [[$inst findITerm $pin] getNet]] ne "NULL"} {
      lappend orphan_nets $net
    }
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend lost_pins [[$iterm getNet] getName]
    }
  }
  odb::dbInst_destroy $inst
}
utl::report "Registers removed: [llength $removed_flops]"

# DEAD LOGIC
# Gates, buffers and tie cells whose outputs reach nothing go, with their nets, starting from the drivers of
# the nets that the edits above left with fewer loads.
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc is_dead {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} {
      continue
    }
    incr outputs
    set net [$iterm getNet]
    if {$net ne "NULL" && ([llength [$net getBTerms]] > 0 || [llength [$net getITerms]] > 1)} {
      return 0
    }
  }
  return [expr {$outputs > 0}]
}

set removed_cells {}
set candidates {}
foreach net $orphan_nets {
  if {[set driver [driver_of $net]] ne ""} {
    lappend candidates [$driver getName]
  }
}
while {[llength $candidates] > 0} {
  set next {}
  foreach name [lsort -unique $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL" || ![is_dead $inst]} {
      continue
    }
    set nets [lmap iterm [$inst getITerms] {$iterm getNet}]
    foreach net $nets {
      if {$net ne "NULL"} {
        lappend lost_pins [$net getName]
      }
    }
    lappend removed_cells $name
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {$net eq "NULL" || [$net isSpecial]} {
        continue
      }
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      } elseif {[set driver [driver_of $net]] ne ""} {
        lappend next [$driver getName]
      }
    }
  }
  set candidates $next
}
utl::report "Dead cells removed: [llength $removed_cells]"
report_list removed [concat $removed_flops $removed_cells]
set remaining {}
foreach name [lsort -unique $lost_pins] {
  if {[$block findNet $name] ne "NULL"} {
    lappend remaining $name
  }
}
report_list lost_pins $remaining
report_list start_cells $start_cells

# PLACEMENT
# Every cell of the released layout is locked, so that only new cells move.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
global_placement -incremental -density $::env(ECO_PLACE_DENSITY) -skip_io
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# SCAN CHAINS
# The core chains are read from their scan inputs. Flops leave the removed cells' chains shorter, so each chain
# takes as many new flops as brings all core chains within one flop of each other. The new flops are cut in
# order of place into one run for each chain, and each run joins its chain after the chain flop nearest to
# its first flop, with a scan enable tree of its own.
proc chain_flops {chain} {
  global block
  set flops {}
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  while {[set next [next_scan_input $net]] ne ""} {
    lappend flops [$next getInst]
    set net [[$next getInst] findITerm QN]
    set net [$net getNet]
  }
  return $flops
}

set core_chains [dict get $::scan_chains clk_core]
set lengths {}
set total [llength $added_flops]
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set flops($chain) [chain_flops $chain]
  lappend lengths [llength $flops($chain)]
  incr total [llength $flops($chain)]
}
utl::report "Core chain lengths before the ECO: $lengths"

set band [expr {5.4 * $dbu}]
set ordered [serpentine [lmap name $added_flops {
  set inst [$block findInst $name]
  concat [list $inst] [$inst getLocation]
}] $band]

# Longest chains first take the fewer flops, so that the lengths end within one.
set shares {}
for {set chain 0} {$chain < $core_chains} {incr chain} {
  set target [expr {$total / $core_chains + ($chain < $total % $core_chains ? 1 : 0)}]
  lappend shares $target
}
set by_length [lsort -integer -index 1 [lmap chain [lsort -integer [dict keys [array get flops]]] {list $chain [llength $flops($chain)]}]]
set targets [lsort -integer -decreasing $shares]
set runs {}
set first 0
set taken [dict create]
foreach entry $by_length target $targets {
  lassign $entry chain length
  set count [expr {$target - $length}]
  if {$count < 0} {
    utl::error FLW 986 "Chain $chain is longer than its share of $target."
  }
  dict set taken $chain $count
}

# Runs in place order go to the chain whose flops come nearest, one run a chain.
set free_chains [lsort -integer [dict keys $taken]]
set chain_table {}
while {$first < [llength $ordered]} {
  set run_first [lindex $ordered $first]
  lassign [$run_first getLocation] run_x run_y
  set best ""
  set best_distance 0
  set best_after ""
  foreach chain $free_chains {
    foreach flop [lrange $flops($chain) 0 end-1] {
      lassign [$flop getLocation] x y
      set distance [expr {abs($x - $run_x) + abs($y - $run_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $chain
        set best_distance $distance
        set best_after $flop
      }
    }
  }
  set count [dict get $taken $best]
  set members [lrange $ordered $first [expr {$first + $count - 1}]]
  incr first $count
  set free_chains [lsearch -all -inline -not -exact $free_chains $best]

  set follower [next_scan_input [[$best_after findITerm QN] getNet]]
  set previous [$follower getNet]
  foreach flop $members {
    [$flop findITerm SI] connect $previous
    set previous [[$flop findITerm QN] getNet]
  }
  $follower disconnect
  $follower connect $previous
  set root [build_enable_tree [lmap flop $members {$flop findITerm SE}] ${prefix}scan_en_chain$best]
  $root connect [port_net scan_en]
  lappend chain_table "chain $best: [llength $members] new flops after [$best_after getName], [expr {[llength $flops($best)] + [llength $members]}] flops"
}
if {[llength $free_chains] > 0} {
  utl::error FLW 988 "Chains $free_chains took no new flops."
}
report_list chains $chain_table

# CLOCK LEAVES
# The new flops get leaf buffers of their own, each fed from the branch net of the nearest free-running core
# leaf buffer, so that they sit at the same depth of the tree. A branch net takes at most two new leaves.
proc free_running_leaves {} {
  global block
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match clkbuf_leaf_*_clk_core [$inst getName]]} {
      continue
    }
    set branch [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$branch getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match clkbuf_* [$driver getName]]} {
      lappend leaves [list $inst $branch]
    }
  }
  return $leaves
}

set leaves [free_running_leaves]
utl::report "Free-running core leaf buffers: [llength $leaves]"
set leaf_master [must [$db findMaster $::env(ECO_LEAF_BUFFER)] "No cell $::env(ECO_LEAF_BUFFER)."]
set clock_groups {}
set group_size $::env(ECO_LEAF_FANOUT)
# Groups are cut by halving the flops across the longer side of their box until each holds at most
# ECO_LEAF_FANOUT, which keeps every leaf net short.
proc bisect {entries size} {
  if {[llength $entries] <= $size} {
    return [list [lmap entry $entries {lindex $entry 0}]]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $entries]
  set parts [expr {([llength $entries] + $size - 1) / $size}]
  set half [expr {($parts / 2) * [llength $entries] / $parts}]
  return [concat [bisect [lrange $sorted 0 [expr {$half - 1}]] $size] [bisect [lrange $sorted $half end] $size]]
}

set clock_groups [bisect [lmap name $added_flops {
  set inst [$block findInst $name]
  concat [list $inst] [$inst getLocation]
}] $group_size]
set groups [llength $clock_groups]
set uses [dict create]
set new_leaves {}
for {set index 0} {$index < $groups} {incr index} {
  set members [lindex $clock_groups $index]
  set sum_x 0
  set sum_y 0
  foreach flop $members {
    lassign [$flop getLocation] x y
    incr sum_x $x
    incr sum_y $y
  }
  set x [expr {$sum_x / [llength $members]}]
  set y [expr {$sum_y / [llength $members]}]
  set best ""
  foreach entry $leaves {
    lassign $entry leaf branch
    if {[dict exists $uses [$branch getName]] && [dict get $uses [$branch getName]] >= 2} {
      continue
    }
    lassign [$leaf getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $branch
      set best_distance $distance
    }
  }
  dict incr uses [$best getName]
  set net [odb::dbNet_create $block ${prefix}clk_leaf_$index]
  $net setSigType CLOCK
  set buffer [odb::dbInst_create $block $leaf_master ${prefix}clkbuf_leaf_$index]
  [$buffer findITerm A] connect $best
  [$buffer findITerm Y] connect $net
  foreach flop $members {
    [$flop findITerm CLK] connect $net
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  lappend new_leaves $buffer
}
utl::report "New leaf buffers: [llength $new_leaves] on [dict size $uses] branch nets"

# The scan enable and clock leaf buffers are legalized with every other cell locked.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ${prefix}*scan_en* $name]
      && ![string match ${prefix}clkbuf* $name]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

# CHAIN REPORT
# Every chain is read again from its scan input, for the shift simulation and the balance check.
set stream [open $::env(RESULTS_DIR)/scan_chains.rpt w]
set chain 0
dict for {clock count} $::scan_chains {
  for {set part 0} {$part < $count} {incr part} {
    set members [chain_flops $chain]
    puts $stream "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
    incr chain
  }
}
close $stream

global_connect
set added_cells {}
foreach inst [$block getInsts] {
  if {[lsearch -exact -sorted $start_cells [$inst getName]] < 0} {
    lappend added_cells [$inst getName]
  }
}
report_list added [lsort $added_cells]

write_db $::env(RESULTS_DIR)/7_1_patch.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/7_1_patch.sdc

# Chains per clock, in the order of the scan ports: 0 to 15 on clk_core, 16 and 17 on
# clk_rx, 18 on clk_reg.
set ::scan_chains {clk_core 16 clk_rx 2 clk_reg 1}

# SCAN TWINS
# The library's SDFH has no pin order in common with DFFHQN, so each flop is rebuilt under
# its own name with D, CLK and QN on the same nets. Flops with an asynchronous reset
# (the reset synchronizers) have no twin and only go back to LVT. Every flop is taken as
# LVT, because the floorplan's timing repair runs before the list of cells not to use is
# read and moves most flops to RVT.
proc swap_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set swapped 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {[regexp {^DFFASRHQNx\d_ASAP7_75t_} $master_name]} {
      set lvt [$db findMaster [regsub {_[A-Z]+$} $master_name _L]]
      if {$lvt ne "NULL" && $lvt ne [$inst getMaster]} {
        $inst swapMaster $lvt
      }
      continue
    }
    if {![regexp {^DFFHQNx(\d)_ASAP7_75t_} $master_name -> drive]} {
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_L]
    set name [$inst getName]
    set nets [dict create]
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {pin net} $nets {
      if {$net ne "NULL"} {
        [$flop findITerm $pin] connect $net
      }
    }
    incr swapped
  }
  utl::report "Swapped $swapped flops to scan flops"

  # Clock gates that synthesis put in for register enables come with their test enable tied
  # low. Each is joined to scan_en, as the RTL's own gates are, so that scan shift clocks
  # every register; the chains' stitching then gives all gates their scan_en tree.
  set scan_enable [port_net scan_en]
  set joined 0
  set left_nets {}
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    set enable [$inst findITerm SE]
    set net [$enable getNet]
    if {$net eq "NULL" || $net eq $scan_enable} {
      continue
    }
    set tied 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [string match TIELO* [[[$iterm getInst] getMaster] getName]]} {
        set tied 1
      }
    }
    if {!$tied} {
      continue
    }
    $enable disconnect
    $enable connect $scan_enable
    incr joined
    lappend left_nets $net
  }

  # Tie cells that drive nothing once their gates have moved go.
  foreach net [lsort -unique $left_nets] {
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$net getITerms] 0] getInst]
      odb::dbNet_destroy $net
    }
  }
  utl::report "Test enables of $joined clock gates of synthesis joined to scan_en"
}

# Port that a clock pin is fed from, through buffers, inverters and clock gates.
proc clock_port {iterm} {
  for {set depth 0} {$depth < 64} {incr depth} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
      return ""
    }
    set bterms [$net getBTerms]
    if {[llength $bterms] > 0} {
      return [[lindex $bterms 0] getName]
    }
    set driver ""
    foreach candidate [$net getITerms] {
      if {[$candidate isOutputSignal]} {
        set driver [$candidate getInst]
        break
      }
    }
    if {$driver eq ""} {
      return ""
    }
    set iterm [$driver findITerm CLK]
    if {$iterm eq "NULL"} {
      set iterm [$driver findITerm A]
    }
    if {$iterm eq "NULL"} {
      return ""
    }
  }
  return ""
}

# Net behind an input port's buffer, where the flow has put one.
proc port_net {name} {
  set block [ord::get_db_block]
  set bterm [$block findBTerm $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
    return $net
  }
  set loads [$net getITerms]
  if {[llength $loads] == 1} {
    set inst [[lindex $loads 0] getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      set output [$inst findITerm Y]
      if {[$output getNet] ne "NULL"} {
        return [$output getNet]
      }
    }
  }
  return $net
}

# A flop that receives a clock crossing: its D cone, through a few levels of logic, starts
# at a flop on another clock. This takes in the first stage of every synchronizer, also
# behind its synchronous reset gate.
proc crossing_receiver {flop clock} {
  set nets [list [[$flop findITerm D] getNet]]
  set seen [dict create]
  for {set depth 0} {$depth < 6 && [llength $nets] > 0} {incr depth} {
    set next {}
    foreach net $nets {
      if {$net eq "NULL" || [dict exists $seen $net]} {
        continue
      }
      dict set seen $net 1
      foreach iterm [$net getITerms] {
        if {![$iterm isOutputSignal]} {
          continue
        }
        set driver [$iterm getInst]
        set clock_pin [$driver findITerm CLK]
        if {$clock_pin ne "NULL"} {
          if {[clock_port $clock_pin] ne $clock} {
            return 1
          }
          continue
        }
        if {[[$driver getMaster] isBlock]} {
          continue
        }
        foreach input [$driver getITerms] {
          if {[$input isInputSignal]} {
            lappend next [$input getNet]
          }
        }
      }
    }
    set nets $next
  }
  return 0
}

# SCAN ENABLE TREE
# Builds a buffer tree over a list of input pins that lie in order along a compact path:
# each leaf buffer takes the next 24 pins and each branch buffer the next 8 leaves, so that
# every buffer drives a small patch. Buffers stand at the centre of what they drive.
# Returns the input pin of the root buffer.
proc build_enable_tree {pins name} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_L]
  set fanouts {24 8}
  set level 0
  while {[llength $pins] > 1 || $level == 0} {
    set fanout [lindex $fanouts [expr {min($level, [llength $fanouts] - 1)}]]
    set inputs {}
    for {set first 0} {$first < [llength $pins]} {incr first $fanout} {
      set group [lrange $pins $first [expr {$first + $fanout - 1}]]
      set index [llength $inputs]
      set net [odb::dbNet_create $block ${name}_${level}_$index]
      set buffer [odb::dbInst_create $block $master ${name}_${level}_${index}_buffer]
      [$buffer findITerm Y] connect $net
      set x_sum 0
      set y_sum 0
      foreach pin $group {
        $pin connect $net
        lassign [[$pin getInst] getLocation] x y
        incr x_sum $x
        incr y_sum $y
      }
      $buffer setLocation [expr {$x_sum / [llength $group]}] [expr {$y_sum / [llength $group]}]
      $buffer setPlacementStatus PLACED
      lappend inputs [$buffer findITerm A]
    }
    set pins $inputs
    incr level
  }
  return [lindex $pins 0]
}

# Serpentine order of items given as {item x y}: bands 5.4 um high, west to east in even
# bands and east to west in odd ones.
proc serpentine {entries band} {
  set keyed [lmap entry $entries {
    lassign $entry item x y
    set row [expr {int($y / $band)}]
    list $item $row [expr {$row % 2 ? -$x : $x}]
  }]
  return [lmap entry [lsort -integer -index 1 [lsort -integer -index 2 $keyed]] {lindex $entry 0}]
}

# CHAINS BY CLOCK BRANCH AND LOCATION
# The flops of a clock are taken branch by branch: all flops on one clock net (one clock
# gate's output, or the ungated clock) follow each other, in a serpentine over bands 5.4 um
# high, and the branches follow each other in the serpentine order of their centres. The
# list is cut into chains of equal length. Neighbours on a chain then share a clock branch,
# whose subtree the tree builder balances on its own, so a shift needs a hold buffer only
# where the chain passes from one branch to the next. Ordered by location alone, on the
# 32-entry layout, 6,450 of the 10,555 hold buffers sat in front of scan inputs.
proc stitch_scan_chains {} {
  set block [ord::get_db_block]
  set dbu [expr {double([$block getDbUnitsPerMicron])}]
  set band [expr {5.4 * $dbu}]

  set flops [dict create]
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    set clock [clock_port [$inst findITerm CLK]]
    if {![dict exists $::scan_chains $clock]} {
      utl::error FLW 920 "Scan flop [$inst getName] is clocked from '$clock', which has no chain."
    }
    lassign [$inst getLocation] x y
    set branch [[$inst findITerm CLK] getNet]
    if {$branch eq "NULL"} {
      utl::error FLW 921 "Scan flop [$inst getName] has no clock net."
    }
    dict lappend flops $clock [list $inst $x $y [$branch getName]]
  }

  # Each chain takes scan_en through its own tree, which follows the chain's order.
  set scan_enable [port_net scan_en]
  set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
  set chain 0
  dict for {clock count} $::scan_chains {
    set branches [dict create]
    foreach entry [dict get $flops $clock] {
      lassign $entry inst x y branch
      dict lappend branches $branch [list $inst $x $y]
    }
    set centres {}
    dict for {branch members} $branches {
      set sum_x 0
      set sum_y 0
      foreach member $members {
        lassign $member inst x y
        set sum_x [expr {$sum_x + $x}]
        set sum_y [expr {$sum_y + $y}]
      }
      set count_in [llength $members]
      lappend centres [list $branch [expr {$sum_x / $count_in}] [expr {$sum_y / $count_in}]]
    }
    set ordered {}
    foreach branch [serpentine $centres $band] {
      lappend ordered {*}[serpentine [dict get $branches $branch] $band]
    }
    utl::report "Scan flops on $clock: [llength $ordered] on [dict size $branches] clock branches"
    set total [llength $ordered]
    for {set part 0} {$part < $count} {incr part} {
      set first [expr {$part * $total / $count}]
      set last [expr {($part + 1) * $total / $count - 1}]
      set members [lrange $ordered $first $last]

      # A chain must not end on the first stage of a synchronizer, where the scan output
      # would load the metastable net.
      set end [expr {[llength $members] - 1}]
      while {$end > 0 && [crossing_receiver [lindex $members $end] $clock]} {
        incr end -1
      }
      if {$end < [llength $members] - 1} {
        set tail [lindex $members $end]
        set members [linsert [lreplace $members $end $end] end $tail]
      }

      set root [build_enable_tree [lmap flop $members {$flop findITerm SE}] scan_en_chain$chain]
      $root connect $scan_enable

      set previous [port_net scan_in\[$chain\]]
      foreach flop $members {
        [$flop findITerm SI] connect $previous
        set previous [[$flop findITerm QN] getNet]
        if {$previous eq "NULL"} {
          set previous [odb::dbNet_create $block "[$flop getName]_scan"]
          [$flop findITerm QN] connect $previous
        }
      }

      # The scan output leaves its tie-off for the last flop; the tie-off and its port
      # buffer are removed once they drive nothing.
      set scan_out [$block findBTerm scan_out\[$chain\]]
      set old_net [$scan_out getNet]
      $scan_out disconnect
      $scan_out connect $previous
      while {$old_net ne "NULL" && [llength [$old_net getBTerms]] == 0} {
        set driver ""
        set loads 0
        foreach iterm [$old_net getITerms] {
          if {[$iterm isOutputSignal]} {
            set driver [$iterm getInst]
          } else {
            incr loads
          }
        }
        if {$loads > 0 || $driver eq ""} {
          break
        }
        set next "NULL"
        foreach iterm [$driver getITerms] {
          if {[$iterm isInputSignal]} {
            set next [$iterm getNet]
          }
        }
        odb::dbInst_destroy $driver
        odb::dbNet_destroy $old_net
        set old_net $next
      }

      puts $report "chain $chain $clock [llength $members] [[lindex $members 0] getName] [[lindex $members end] getName]"
      utl::report "Scan chain $chain on $clock: [llength $members] flops"
      incr chain
    }
  }

  # The test enables of the clock gates get a tree of their own, in the same serpentine. They
  # are collected through the buffers and inverter pairs that placement has already put on
  # scan_en, and those cells go once they drive nothing.
  set gates {}
  set placed_buffers {}
  set nets [list [list $scan_enable 0]]
  while {[llength $nets] > 0} {
    lassign [lindex $nets 0] net inverted
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[[$iterm getMTerm] getName] eq "SE" && [string match ICG* $master] && !$inverted} {
        lassign [$inst getLocation] x y
        lappend gates [list $iterm $x $y]
      } elseif {[regexp {^(BUF|INV)} $master kind] && ![string match scan_en_* [$inst getName]]} {
        lappend placed_buffers $inst
        lappend nets [list [[$inst findITerm Y] getNet] [expr {$kind eq "INV" ? !$inverted : $inverted}]]
      }
    }
  }
  if {[llength $gates] > 0} {
    set gates [serpentine $gates $band]
    foreach iterm $gates {
      $iterm disconnect
    }
    [build_enable_tree $gates scan_en_gates] connect $scan_enable
  }
  foreach inst [lreverse $placed_buffers] {
    set net [[$inst findITerm Y] getNet]
    if {[llength [$net getITerms]] == 1 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
    }
  }
  # Every clock gate takes its test enable from scan_en: one left out would stop its
  # registers in shift.
  set all_gates 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match ICG* [[$inst getMaster] getName]]} {
      incr all_gates
    }
  }
  if {[llength $gates] != $all_gates} {
    utl::error FLW 933 "Only [llength $gates] of $all_gates clock gates take their test enable from scan_en."
  }
  puts $report "clock gates [llength $gates] on their own scan_en tree"
  utl::report "Test enables of [llength $gates] clock gates on their own scan_en tree"
  close $report
}

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_mend.odb 5_4_mend.sdc

# CONSTRAINTS OF THE BUILT TREE
set ::clock_tree_built 1
source $::env(FUNC_SDC_FILE)
source [file join [file dirname [info script]] scan_enable.tcl]

# ROUTED SIZING
# Design and timing repair size their buffers and inverters on placement and global route
# estimates, with margins that the routed design no longer needs, and synthesis maps the
# logic from a cell set without the fractional sizes. Each repair buffer and inverter, and
# each NAND, NOR, AOI and OAI gate, takes the smallest size of its own cell and threshold
# that keeps the transition and load limits on its nets and the setup goal, priced on
# extracted parasitics. The gates go down to their xp33 and xp5 sizes, which are smaller
# than x1. Sizes are stepped back up, a round at a time, where a limit breaks. Hold is
# left to the routed repair that follows. Setup is held at 40 ps here, since rerouting the
# resized cells' nets took about 9 ps off the worst path on the first trials. Transitions
# are held 15% inside the limit: sign-off's extraction reads up to 27% more capacitance than
# the flow's on a few nets, and at 10% an inverter that this stage left at 70.7 ps on a
# 30 um wire read 81 ps in sign-off.
set slew_limit [expr {0.85 * 80.0}]
set setup_target 40.0
set hold_target 0.0
set repair_prefixes {rebuffer load_slew split wire max_length max_cap gain}
set buffer_sizes {
  BUF {x2 x3 x4 x4f x5 x6f x8 x10 x12 x12f x16f x24}
  INV {x1 x2 x3 x4 x5 x6 x8 x11 x13}
}
set gate_sizes {xp33 xp5 x1 x2 x3}

# Cells of three-by-three inputs stay at their size, as in the cell set.
set kept_gates {AOI331 AOI332 AOI333 OAI331 OAI332 OAI333}

proc sizing_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal] || [$other getInst] eq $inst} {
        lappend pins [$other getName]
      }
    }
  }
  return $pins
}

# Setup is watched at the cell's output, at its loads and at their cells' outputs, since a
# slower transition at a load's input reaches every path through that load.
proc watched_pins {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
      continue
    }
    lappend pins [$iterm getName]
    foreach load [[$iterm getNet] getITerms] {
      if {![$load isInputSignal]} {
        continue
      }
      lappend pins [$load getName]
      foreach other [[$load getInst] getITerms] {
        if {[$other isOutputSignal] && [$other getNet] ne "NULL"} {
          lappend pins [$other getName]
        }
      }
    }
  }
  return [lsort -unique $pins]
}

proc pin_slack {name kind} {
  set value [get_property [sta::find_pin $name] slack_$kind]
  return [expr {$value eq "INF" || $value eq "" ? 1e9 : $value}]
}

proc pin_slew {name} {
  set value [get_property [sta::find_pin $name] slew_max]
  return [expr {$value eq "" ? 0.0 : $value}]
}

proc capacitance_violators {} {
  sta::redirect_string_begin
  report_check_types -max_capacitance -violators
  set text [sta::redirect_string_end]
  set violators {}
  foreach line [split $text "\n"] {
    set fields [regexp -inline -all {\S+} $line]
    if {[llength $fields] >= 4 && [string is double -strict [lindex $fields 1]]} {
      lappend violators [lindex $fields 0]
    }
  }
  return $violators
}

# The sizes of a cell, smallest first, that the kit has with the same pins.
proc family {cell sizes vt master} {
  set db [ord::get_db]
  set pins [lsort [lmap mterm [$master getMTerms] {$mterm getName}]]
  set family {}
  foreach size $sizes {
    set other [$db findMaster ${cell}${size}_ASAP7_75t_$vt]
    if {$other ne "NULL" && [lsort [lmap mterm [$other getMTerms] {$mterm getName}]] eq $pins} {
      lappend family $other
    }
  }
  return $family
}

# PARASITICS OF THE ROUTED DESIGN
extract_parasitics -for_timing -ext_model_file $::env(RCX_RULES)

# CANDIDATES
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set candidates {}
set kinds {buffers 0 gates 0}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set master [$inst getMaster]
  if {[$inst isDoNotTouch] || ![regexp {^([A-Z]+\d*)(x\w+)_ASAP7_75t_(\w+)$} [$master getName] -> cell size vt]} {
    continue
  }
  if {[dict exists $buffer_sizes $cell]} {
    if {![regexp {^([a-z_]+?)\d+$} $name -> prefix] || $prefix ni $repair_prefixes} {
      continue
    }
    set kind buffers
    set sizes [family $cell [dict get $buffer_sizes $cell] $vt $master]
  } elseif {[regexp {^(NAND|NOR|AOI|OAI)\d+$} $cell] && $cell ni $kept_gates} {
    set kind gates
    set sizes [family $cell $gate_sizes $vt $master]
  } else {
    continue
  }
  set current [lsearch -exact $sizes $master]
  if {$current <= 0} {
    continue
  }
  set out_pin ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      set out_pin [$iterm getName]
    }
  }
  if {$out_pin eq ""} {
    continue
  }
  set watched {}
  foreach pin [watched_pins $inst] {
    dict set watched $pin [pin_slack $pin max]
  }
  dict set candidates $name [dict create inst $inst sizes $sizes original $current step 0 kind $kind \
    pins [sizing_pins $inst] watched $watched out $out_pin hold [pin_slack $out_pin min] \
    area [expr {[$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]]
  dict incr kinds $kind
}
utl::report "Sizing candidates: [dict get $kinds buffers] repair buffers and inverters, [dict get $kinds gates] gates"

# EDITS ARE ROUTED INCREMENTALLY
global_route -start_incremental

# ROUNDS
# All candidates start at their smallest size. In each round every candidate below its own
# size is checked again, since a neighbour that went up loads its nets more, and one whose
# nets break a limit goes one size up, until none breaks one.
dict for {name entry} $candidates {
  [dict get $entry inst] swapMaster [lindex [dict get $entry sizes] 0]
}
for {set round 1} {$round <= 20} {incr round} {
  set capacitance [capacitance_violators]
  set raised 0
  dict for {name entry} $candidates {
    set step [dict get $entry step]
    if {$step >= [dict get $entry original]} {
      continue
    }
    set broken 0
    foreach pin [dict get $entry pins] {
      if {[pin_slew $pin] > $slew_limit || $pin in $capacitance} {
        set broken 1
        break
      }
    }
    if {!$broken} {
      dict for {pin slack} [dict get $entry watched] {
        if {[pin_slack $pin max] < min($setup_target, $slack)} {
          set broken 1
          break
        }
      }
    }
    if {!$broken && [pin_slack [dict get $entry out] min] < min($hold_target, [dict get $entry hold])} {
      set broken 1
    }
    if {$broken} {
      incr step
      dict set candidates $name step $step
      [dict get $entry inst] swapMaster [lindex [dict get $entry sizes] $step]
      incr raised
    }
  }
  utl::report "Sizing round $round: $raised raised one size"
  if {$raised == 0} {
    break
  }
}
if {$raised > 0} {
  utl::error FLW 970 "Sizing still raised $raised cells in its last round."
}

# AREA SAVED
foreach kind {buffers gates} {
  set resized($kind) 0
  set saved($kind) 0.0
}
dict for {name entry} $candidates {
  set kind [dict get $entry kind]
  set master [[dict get $entry inst] getMaster]
  if {[dict get $entry step] < [dict get $entry original]} {
    incr resized($kind)
  }
  set saved($kind) [expr {$saved($kind) + [dict get $entry area] - [$master getWidth] * [$master getHeight] / double($dbu * $dbu)}]
}
utl::report [format "Sized down: %d repair buffers and inverters, %.1f um2; %d gates, %.1f um2" \
  $resized(buffers) $saved(buffers) $resized(gates) $saved(gates)]

# ROUTES OF THE RESIZED CELLS
# Every size keeps its origin and is no wider than the cell's own, so placement stays legal
# with the fillers in place.
set nets {}
dict for {name entry} $candidates {
  if {[dict get $entry step] == [dict get $entry original]} {
    continue
  }
  foreach iterm [[dict get $entry inst] getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} {
      lappend nets $net
    }
  }
}
foreach net [lsort -unique $nets] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}
utl::report "Nets routed again after sizing: [llength [lsort -unique $nets]]"
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_5_size_route_drc.rpt -verbose 1

# CLOSING PASS AND RESULT
source $::env(ROUTE_FINISH_TCL)
write_db $::env(RESULTS_DIR)/5_5_size.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_size.sdc

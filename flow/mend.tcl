source $::env(SCRIPTS_DIR)/load.tcl
load_design $::env(MEND_INPUT).odb $::env(MEND_INPUT).sdc

# ROUTED MEND
# Two repairs on the routed design, before and after the routed ECO, each moving only what
# it must. First, the router's last markers, which lie on M2 over rows where it found more
# nets than tracks, around wide-input cells: each pass gives the cells under the markers
# room, with free sites on each side, together with the logic cells in a window around
# each marker, and the window and the free sites grow with each pass, five passes at most,
# and none after a pass that removed no marker.
# Then drivers of pins within 10% of their transition or load limit get the next stronger
# size of their own cell, since sign-off's own extraction differs from the ECO's by a few
# picoseconds. In both, every other cell stays locked where it stands; registers, clock
# gates and clock tree cells do not move, so the clock wires are kept; the nets on every
# cell that moved or changed lose their wires and are routed again; and the router's
# checker then reads the design again. A design with nothing to mend passes through
# unchanged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set fillers_out 0

proc read_markers {report} {
  if {![file exists $report]} {
    utl::error FLW 960 "No marker report $report."
  }
  set markers {}
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[regexp {bbox = \(([-0-9.]+), ([-0-9.]+)\) - \(([-0-9.]+), ([-0-9.]+)\) on Layer (\S+)} $line \
           -> x1 y1 x2 y2 layer]} {
      lappend markers [list $x1 $y1 $x2 $y2 $layer]
    } elseif {[string match *bbox* $line]} {
      utl::error FLW 961 "Unread marker line in $report: $line"
    }
  }
  close $stream
  return $markers
}

proc in_box {bb box} {
  expr {[$bb xMin] < [lindex $box 2] && [$bb xMax] > [lindex $box 0]
        && [$bb yMin] < [lindex $box 3] && [$bb yMax] > [lindex $box 1]}
}

proc marker_box {marker reach dbu} {
  lassign $marker x1 y1 x2 y2
  list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
    [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]
}

# Logic cells that may move: standard cells, not fixed or kept, not registers, clock gates
# or clock tree cells.
proc movable {inst} {
  set master [$inst getMaster]
  expr {![$master isBlock] && [$master getType] eq "CORE" && ![$inst isFixed] && ![$inst isDoNotTouch]
        && ![$master isSequential] && ![string match ICG* [$master getName]]
        && ![string match clk* [$inst getName]]}
}

# Legalizes the cells in moving, every other placed cell locked, with pad free sites on
# each side of the cells in padded. Returns the cells that moved.
proc legalize_locally {moving padded pad} {
  global block fillers_out
  if {!$fillers_out} {
    remove_fillers
    set fillers_out 1
  }
  set moving [lsort -unique $moving]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact -sorted $moving $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $moving {
    dict set before [$inst getName] [$inst getLocation]
  }
  # A marker may lie under no cell, and the padding then has nothing to pad.
  set pad [expr {[llength $padded] > 0 ? $pad : 0}]
  if {$pad > 0} {
    set_placement_padding -instances [lmap inst $padded {$inst getName}] -left $pad -right $pad
  }
  detailed_placement
  if {$pad > 0} {
    set_placement_padding -instances [lmap inst $padded {$inst getName}] -left 0 -right 0
  }
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  set moved {}
  foreach inst $moving {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      lappend moved $inst
    }
  }
  return $moved
}

# The signal nets on the given cells lose their wires and are routed again; the router's
# checker then writes the marker report named, which is read back.
proc route_again {insts report} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND CLOCK}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  utl::report "Nets routed again: [llength $nets]"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/$::env(MEND_OUTPUT)_route_drc.rpt -verbose 1
  drt::check_drc -output_file $report
  return [read_markers $report]
}

# The limits are taken 10% tighter for the search alone, as the ECO takes them, since
# sign-off's own extraction differs by a few picoseconds; the constraints' own values are
# set again before the SDC is written.
proc barred {name} {
  foreach pattern $::env(DONT_USE_CELLS) {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

proc drive_of {drive} {
  regsub {f$} $drive {} drive
  if {[regexp {^p(\d+)$} $drive -> fraction]} {
    return [expr "0.$fraction"]
  }
  if {[regexp {^(\d+)p(\d+)$} $drive -> whole fraction]} {
    return [expr "$whole.$fraction"]
  }
  return $drive
}

# The next stronger size of the same cell and threshold voltage, not barred, or "".
proc stronger {master} {
  if {![regexp {^(.+)x([0-9p]+f?)_(ASAP7_75t_[A-Z]+)$} [$master getName] -> cell drive suffix]} {
    return ""
  }
  set own [drive_of $drive]
  set best ""
  set best_drive 0
  foreach lib [[ord::get_db] getLibs] {
    foreach other [$lib getMasters] {
      set name [$other getName]
      if {![regexp "^[string map {. \\.} $cell]x(\[0-9p\]+f?)_${suffix}\$" $name -> other_drive]
          || [barred $name] || [llength [$other getMTerms]] != [llength [$master getMTerms]]} {
        continue
      }
      set value [drive_of $other_drive]
      if {$value > $own && ($best eq "" || $value < $best_drive)} {
        set best $other
        set best_drive $value
      }
    }
  }
  return $best
}

proc limit_violators {report} {
  set pins {}
  if {![file exists $report]} {
    utl::error FLW 964 "No limit report $report."
  }
  set stream [open $report]
  while {[gets $stream line] >= 0} {
    if {[string match *VIOLATED* $line]} {
      if {![regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+)\s+\(VIOLATED\)} $line -> pin limit value slack]} {
        utl::error FLW 965 "Unread limit line in $report: $line"
      }
      lappend pins [list $pin $limit]
    }
  }
  close $stream
  return $pins
}

# ROUTE MARKERS
proc mend_markers {markers} {
  global block dbu
  for {set pass 1} {$pass <= 5 && [llength $markers] > 0} {incr pass} {
    utl::report "Mend pass $pass: [llength $markers] markers"

    # Cells whose outline comes within 0.3 um of a marker, and the logic cells within a
    # window of one micron a pass around it.
    set near [expr {round(0.3 * $dbu)}]
    set window [expr {round($pass * $dbu)}]
    set chosen {}
    set moving {}
    foreach marker $markers {
      set close [marker_box $marker $near $dbu]
      set wide [marker_box $marker $window $dbu]
      foreach inst [$block getInsts] {
        if {![movable $inst]} {
          continue
        }
        set bb [$inst getBBox]
        if {[in_box $bb $close]} {
          lappend chosen $inst
          lappend moving $inst
        } elseif {[in_box $bb $wide]} {
          lappend moving $inst
        }
      }
    }
    set chosen [lsort -unique $chosen]
    utl::report "Cells under the markers: [llength $chosen] ([join [lmap inst $chosen {[$inst getMaster] getName}] {, }]); cells in the windows: [llength [lsort -unique $moving]]"

    set moved [legalize_locally $moving $chosen [expr {$pass + 1}]]
    utl::report "Cells moved: [llength $moved]"
    set before [llength $markers]
    set markers [route_again [lsort -unique [concat $chosen $moved]] \
      $::env(REPORTS_DIR)/$::env(MEND_OUTPUT)_[incr ::mend_round].rpt]

    # A pass that removes no marker ends the mend: on the first pass of the revision the
    # last two markers stayed through all five passes, at 10 to 15 minutes each.
    if {[llength $markers] >= $before} {
      utl::report "Mend pass $pass removed no marker ([llength $markers] left); the mend stops."
      break
    }
  }
  return $markers
}
set mend_round 0

set markers [mend_markers [read_markers $::env(MEND_DRC_REPORT)]]

# Extraction refuses a layout with shorts, so drivers are resized only once the markers
# are gone.
if {[llength $markers] > 0} {
  utl::warn FLW 969 "[llength $markers] router markers left; drivers not resized for transition or load."
} else {
  # TRANSITION AND LOAD
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(REPORTS_DIR)/$::env(MEND_OUTPUT).spef
  read_spef $::env(REPORTS_DIR)/$::env(MEND_OUTPUT).spef
  # The design-wide limit of the grade settings.
  set design_slew 80
  set_max_transition [expr {0.9 * $design_slew}] [current_design]
  set limit_report $::env(REPORTS_DIR)/$::env(MEND_OUTPUT)_limits.rpt
  report_check_types -max_slew -max_capacitance -violators > $limit_report
  set_max_transition $design_slew [current_design]

  set resized {}
  foreach entry [limit_violators $limit_report] {
    lassign $entry pin_name limit
    set pin [get_pins $pin_name]
    if {[llength $pin] != 1} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction == output"]
    if {[llength $driver] != 1} {
      utl::warn FLW 966 "$pin_name: its net has [llength $driver] driving cell pins; not resized."
      continue
    }
    set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
    if {![movable $inst] || [lsearch -exact $resized $inst] >= 0} {
      continue
    }
    set master [$inst getMaster]
    set twin [stronger $master]
    if {$twin eq ""} {
      utl::warn FLW 967 "[$inst getName] ([$master getName]) drives $pin_name over its limit and has no stronger size."
      continue
    }
    if {![$inst swapMaster $twin]} {
      utl::error FLW 968 "[$inst getName] could not take [$twin getName]."
    }
    utl::report "Resized [$inst getName] from [$master getName] to [$twin getName] for $pin_name"
    lappend resized $inst
  }
  utl::report "Drivers resized for transition or load: [llength $resized]"
  if {[llength $resized] > 0} {
    set moved [legalize_locally $resized {} 0]
    set markers [mend_markers [route_again [lsort -unique [concat $resized $moved]] \
      $::env(REPORTS_DIR)/$::env(MEND_OUTPUT)_resized.rpt]]
  }
}

if {$fillers_out} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# The router's closing pass, and the marker report of the design as it leaves this stage.
source $::env(ROUTE_FINISH_TCL)

write_db $::env(RESULTS_DIR)/$::env(MEND_OUTPUT).odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/$::env(MEND_OUTPUT).sdc

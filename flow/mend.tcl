source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_4_eco.odb 5_4_eco.sdc

# ROUTE MEND
# The router's last markers on this design lie on M2 over rows where it found more nets
# than tracks, around wide-input cells. The cells under each marker get two free sites on
# each side and are legalized alone, with every other cell locked where it stands; the
# nets on those cells lose their wires and are routed again. Clock tree cells stay where
# they are. The router's checker then reads the design again, and a new marker starts a
# further pass, three at most. A design without markers passes through unchanged.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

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

set markers [read_markers $::env(MEND_DRC_REPORT)]
set fillers_out 0
for {set pass 1} {$pass <= 3 && [llength $markers] > 0} {incr pass} {
  utl::report "Mend pass $pass: [llength $markers] markers"
  if {!$fillers_out} {
    remove_fillers
    set fillers_out 1
  }

  # Cells whose outline comes within 0.3 um of a marker; taps, macros and clock tree cells
  # are left out.
  set reach [expr {round(0.3 * $dbu)}]
  set chosen {}
  foreach marker $markers {
    lassign $marker x1 y1 x2 y2
    set box [list [expr {round($x1 * $dbu) - $reach}] [expr {round($y1 * $dbu) - $reach}] \
      [expr {round($x2 * $dbu) + $reach}] [expr {round($y2 * $dbu) + $reach}]]
    foreach inst [$block getInsts] {
      set master [$inst getMaster]
      if {[$master isBlock] || [$master getType] ne "CORE" || [$inst isFixed]
          || [string match clkbuf* [$inst getName]]} {
        continue
      }
      set bb [$inst getBBox]
      if {[$bb xMin] < [lindex $box 2] && [$bb xMax] > [lindex $box 0]
          && [$bb yMin] < [lindex $box 3] && [$bb yMax] > [lindex $box 1]} {
        lappend chosen $inst
      }
    }
  }
  set chosen [lsort -unique $chosen]
  utl::report "Cells under the markers: [llength $chosen] ([join [lmap inst $chosen {[$inst getMaster] getName}] {, }])"

  # Every other placed cell is locked, so that only the chosen ones move.
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && [lsearch -exact $chosen $inst] < 0} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  set before [dict create]
  foreach inst $chosen {
    dict set before [$inst getName] [$inst getLocation]
  }
  set_placement_padding -instances [lmap inst $chosen {$inst getName}] -left 2 -right 2
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }

  # The nets on every chosen cell are routed again, whether it moved or not, since the
  # faults lie on their wires.
  set nets {}
  set moved 0
  foreach inst $chosen {
    if {[$inst getLocation] ne [dict get $before [$inst getName]]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  utl::report "Cells moved: $moved; nets routed again: [llength $nets]"
  global_route -start_incremental
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_5_mend_route_drc.rpt -verbose 1

  set pass_report $::env(REPORTS_DIR)/5_5_mend_pass$pass.rpt
  drt::check_drc -output_file $pass_report
  set markers [read_markers $pass_report]
}

if {$fillers_out} {
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
}

# The router's closing pass, and the marker report of the design as it leaves this stage.
source $::env(ROUTE_FINISH_TCL)

write_db $::env(RESULTS_DIR)/5_5_mend.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/5_5_mend.sdc

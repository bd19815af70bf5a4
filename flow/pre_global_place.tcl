# RECEIVE STAGE BANDS
# The first register stage of the receive bus is held to a band just below the SRAM field
# and the second to a band along the south edge, so that each end keeps its port budget
# and the stages are a whole cycle apart. The stages are found from the rx ports through
# buffers and inverters. The bands are inclusive, so other cells may share them.
# No two regions overlap: a cell of one group that stands in another group's region fails
# the placement check, and repair buffers join the group of the cell they serve. The
# receive bands therefore end where the port bands begin; the receive pins lie between.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set band [expr {round(5.4 * $dbu)}]
set halo [expr {round(2.0 * $dbu)}]
set inset [expr {round(10.0 * $dbu)}]
set bands_west [expr {[$core xMin] + $inset}]
set bands_east [expr {[$core xMax] - $inset}]

set field_south [$core yMax]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_south [expr {min($field_south, [[$inst getBBox] yMin])}]
  }
}

# Flops that a port reaches through buffers and inverters, loads for inputs, drivers for outputs.
proc port_flops {pattern} {
  set flops {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set nets [list [$bterm getNet]]
    while {[llength $nets] > 0} {
      set net [lindex $nets 0]
      set nets [lrange $nets 1 end]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set master [$inst getMaster]
        set outward [expr {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]}]
        if {!$outward} {
          continue
        }
        if {[$master isSequential]} {
          lappend flops $inst
        } elseif {[regexp {^(BUF|INV|HB)} [$master getName]]} {
          set next [expr {[$bterm getIoType] eq "INPUT" ? "Y" : "A"}]
          lappend nets [[$inst findITerm $next] getNet]
        }
      }
    }
  }
  return $flops
}

foreach {name pattern low high} [list \
    rx_first rx_in_data* [expr {$field_south - $halo - $band}] [expr {$field_south - $halo}] \
    rx_second rx_out_data* [$core yMin] [expr {[$core yMin] + $band}]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $bands_west $low $bands_east $high
  set group [odb::dbGroup_create $region $name]
  set flops [port_flops $pattern]
  foreach flop $flops {
    $group addInst $flop
  }
  utl::report "Receive band $name holds [llength $flops] flops"
}

# PORT REGISTER BANDS
# The registers of the west and east ports are held to a band along their edge, as wide as
# the field's inset, so that each stands beside its pins. Left free, the placer pulls them
# toward their loads, up to 120 um into the core, and the port wires then need repeaters.
# A flop that a receive band already holds stays there.
foreach {name patterns low high} [list \
    west_ports {cmp_* rdreq_*} [$core xMin] [expr {[$core xMin] + $inset}] \
    east_ports {egr_* ack_*} [expr {[$core xMax] - $inset}] [$core xMax]] {
  set region [odb::dbRegion_create $block $name]
  $region setRegionType INCLUSIVE
  odb::dbBox_create $region $low [$core yMin] $high [$core yMax]
  set group [odb::dbGroup_create $region $name]
  set flops {}
  foreach pattern $patterns {
    lappend flops {*}[port_flops $pattern]
  }
  set held 0
  foreach flop [lsort -unique $flops] {
    if {[$flop getGroup] eq "NULL"} {
      $group addInst $flop
      incr held
    }
  }

  # A clock gate whose registers the band holds stands in the band too. Left free, the gate
  # of the record skid's third slice stood 25 um from its registers in the north-east
  # corner, and its gated wire gave the latest clock of the design (340 ps routed).
  set gates 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]] || [$inst getGroup] ne "NULL"} {
      continue
    }
    set loads 0
    set inside 1
    foreach iterm [[[$inst findITerm GCLK] getNet] getITerms] {
      if {[$iterm getInst] eq $inst} {
        continue
      }
      incr loads
      if {[[$iterm getInst] getGroup] ne $group} {
        set inside 0
      }
    }
    if {$loads > 0 && $inside} {
      $group addInst $inst
      incr gates
    }
  }
  utl::report "Port band $name holds $held flops and $gates clock gates"
}

# RECEIVE INPUT NETS
# The receive inputs are buffered by hand in the north band once the cells are placed, so
# the port buffering and the repairs of timed placement leave their nets alone.
foreach bterm [$block getBTerms] {
  if {[string match rx_in_data* [$bterm getName]] || [$bterm getName] in {rx_in_valid rst_rx_n}} {
    [$bterm getNet] setDoNotTouch 1
  }
}

# NO CELLS UNDER THE M3 STRAPS
# Every router marker of the first pass's detailed route (39 of 39) lay within 0.3 um of an
# M3 strap, on M2 over the pins of a dense cell that the strap covered (AO332x2 and OA332x2
# at 13 of 24 places, AO221x1, OA222x2, AO32x1). A strap of 0.396 um closes 12 to 13 M3
# tracks, so the pins under it reach no M3 track above them and all run on M2 to the
# first free track at the strap's edge, where their wires meet. In the channels between
# the SRAM banks, where the bank slices fill 62 to 74% of the rows, the mends could not
# move those cells apart, and the last two markers stayed there on every layout: beside
# the straps at 169.74 and 172.74 um (banks 6 and 7) and at 115.76 um (banks 0 and 1).
# The rows under each M3 strap and one M3 track beyond each of its edges are kept free
# of cells, rounded out to whole sites; tap cells keep their places. Kept to the SRAM
# field, this left two markers beside straps south of it; over the whole core, detailed
# routing ended with none (run record Release 2.0, closure). The blockages go before the
# fillers (flow/fill.tcl).
proc strap_blockages {} {
  set block [ord::get_db_block]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set core [$block getCoreArea]
  set track [[[$block getTech] findLayer M3] getPitch]
  set columns {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} continue
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M3"} continue
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
  set taps {}
  foreach inst [$block getInsts] {
    if {[$inst isFixed] && ![[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend taps [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  set count 0
  set boxes 0
  foreach column [lsort -unique $columns] {
    lassign $column x_min x_max
    set west [expr {int([$core xMin] + $site_width * floor(($x_min - $track - [$core xMin]) / double($site_width)))}]
    set east [expr {int([$core xMin] + $site_width * ceil(($x_max + $track - [$core xMin]) / double($site_width)))}]
    set cuts {}
    foreach tap $taps {
      lassign $tap tx0 ty0 tx1 ty1
      if {$tx1 > $west && $tx0 < $east} {
        lappend cuts [list $ty0 $ty1]
      }
    }
    set low [$core yMin]
    foreach cut [lsort -integer -index 0 $cuts] {
      lassign $cut cy0 cy1
      if {$cy0 > $low} {
        odb::dbBlockage_create $block $west $low $east $cy0
        incr boxes
      }
      set low [expr {max($low, $cy1)}]
    }
    if {$low < [$core yMax]} {
      odb::dbBlockage_create $block $west $low $east [$core yMax]
      incr boxes
    }
    incr count
  }
  utl::report [format "Placement blockages under %d M3 strap columns, in %d boxes clear of the taps" $count $boxes]
}
strap_blockages

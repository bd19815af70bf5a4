source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains

# SHORT NETS
# Timed placement buffers nets at its first pass, while cells still stand far apart, and
# leaves chains of buffers and inverters on nets whose cells have since come together. A
# tree of placement buffers whose driver and loads now lie within 20 um and that has at most
# 8 loads is taken out, and its loads go back on the driver's net. The later repair buffers
# again what the limits need. Every load of such a tree passes an even number of inverters,
# and a tree where one does not is left as it is.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

proc placement_buffer {inst} {
  return [expr {[string match rebuffer* [$inst getName]] && [regexp {^(BUF|INV)} [[$inst getMaster] getName]]}]
}

# Loads of a net through placement buffers, each with its parity, and the buffers passed.
proc buffer_tree {net parity} {
  set loads {}
  set buffers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[placement_buffer $inst]} {
      set inverted [expr {[string match INV* [[$inst getMaster] getName]] ? !$parity : $parity}]
      lassign [buffer_tree [[$inst findITerm Y] getNet] $inverted] more_loads more_buffers
      lappend loads {*}$more_loads
      lappend buffers $inst {*}$more_buffers
    } else {
      lappend loads [list $iterm $parity]
    }
  }
  if {[llength [$net getBTerms]] > 0} {
    lappend loads [list port $parity]
  }
  return [list $loads $buffers]
}

set roots {}
foreach inst [$block getInsts] {
  if {![placement_buffer $inst]} {
    continue
  }
  set net [[$inst findITerm A] getNet]
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver ne "" && ![placement_buffer $driver] && ![$net isDoNotTouch]} {
    lappend roots $net
  }
}
set removed 0
set trees 0
foreach net [lsort -unique $roots] {
  lassign [buffer_tree $net 0] loads buffers
  if {[llength $loads] > 8 || [llength $buffers] == 0} {
    continue
  }
  set xs {}
  set ys {}
  set fit 1
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  foreach load $loads {
    lassign $load iterm parity
    if {$iterm eq "port" || $parity} {
      set fit 0
      break
    }
    lassign [[$iterm getInst] getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  if {!$fit} {
    continue
  }
  set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {$span > 20 * $dbu} {
    continue
  }
  foreach load $loads {
    set iterm [lindex $load 0]
    if {[$iterm getNet] ne $net} {
      $iterm disconnect
      $iterm connect $net
    }
  }
  foreach buffer [lreverse $buffers] {
    set output [[$buffer findITerm Y] getNet]
    odb::dbInst_destroy $buffer
    if {$output ne "NULL" && [llength [$output getITerms]] == 0 && [llength [$output getBTerms]] == 0} {
      odb::dbNet_destroy $output
    }
  }
  incr removed [llength $buffers]
  incr trees
}
utl::report "Took out $removed placement buffers on $trees short nets"

# RECEIVE OUTPUT CELLS
# The last cell before each rx_out pin goes into the south band straight above its pin.
# Middle of a region's first box, in database units.
proc band_middle {name} {
  set box [lindex [[[ord::get_db_block] findRegion $name] getBoundaries] 0]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Centre of a port's pin along its edge, in database units.
proc pin_column {bterm} {
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  return [expr {([$pin xMin] + [$pin xMax]) / 2}]
}

set y [band_middle rx_second]
set group [$block findGroup rx_second]
set moved 0
foreach bterm [$block getBTerms] {
  if {![string match rx_out_data* [$bterm getName]]} {
    continue
  }
  set net [$bterm getNet]
  set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
  if {[llength $cells] != 1} {
    continue
  }
  set cell [lindex $cells 0]
  $cell setLocation [pin_column $bterm] $y
  if {[$cell getGroup] eq "NULL"} {
    $group addInst $cell
  }
  $net setDoNotTouch 1
  incr moved
}
utl::report "Moved $moved receive output cells into rx_second"

# RECEIVE INPUT BUFFERS
# Each receive input has one buffer in a band of rows between the north edge and the SRAM
# field, straight below its pin, so that the port's driver sees only a few um of wire. The
# buffer drives the wire over the field and is sized for it, and the first-stage flops it
# feeds stand straight below it in their band, so that the wire runs as one vertical piece.
# The pin's net and the buffer are kept from repair, which would move the buffer off its
# column.
set core [$block getCoreArea]
set field_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_north [expr {max($field_north, [[$inst getBBox] yMax])}]
  }
}
set halo [expr {round(2.0 * $dbu)}]
set region [odb::dbRegion_create $block rx_entry]
$region setRegionType INCLUSIVE
# The band ends where the port bands begin, as the receive bands do, since no two regions
# may overlap.
set inset [expr {round(10.0 * $dbu)}]
odb::dbBox_create $region [expr {[$core xMin] + $inset}] [expr {$field_north + $halo}] \
  [expr {[$core xMax] - $inset}] [$core yMax]
set entry_group [odb::dbGroup_create $region rx_entry]
set entry_y [band_middle rx_entry]
set first_group [$block findGroup rx_first]
set first_y [band_middle rx_first]
set buffer_master [[ord::get_db] findMaster BUFx10_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match rx_in_data* [$bterm getName]] && [$bterm getName] ni {rx_in_valid rst_rx_n}} {
    continue
  }
  set net [$bterm getNet]
  $net setDoNotTouch 0
  set inner [odb::dbNet_create $block rx_in_buffered$buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master rx_in_buffer$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set x [pin_column $bterm]
  $buffer setLocation $x $entry_y
  $buffer setPlacementStatus PLACED
  $entry_group addInst $buffer
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  set wire [[$buffer findITerm Y] getNet]
  set stage_loads 0
  set other_loads 0
  foreach iterm [$wire getITerms] {
    set load [$iterm getInst]
    if {![$iterm isInputSignal]} {
      continue
    }
    if {[$load getGroup] eq $first_group} {
      $load setLocation $x $first_y
      incr stage_loads
    } else {
      incr other_loads
    }
  }

  # A wire that ends in the first stage alone is kept from repair too. Repair times it with
  # the average layer's resistance, about twice that of M5 and M7, and would put repeaters
  # in the channels beside the column.
  if {$stage_loads > 0 && $other_loads == 0} {
    $wire setDoNotTouch 1
  }
  incr buffered
}
utl::report "Buffered $buffered receive inputs in rx_entry"

global_connect

# FLOW CHECKS
# The chains and the scan_en buffers are in, so the endpoints, the macros and every supply
# pin are checked once more before the placement goes on.
source [file join [file dirname [info script]] flow_checks.tcl]
check_constrained_endpoints
check_macros
check_supplies 0

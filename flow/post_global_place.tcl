source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains

# RECEIVE PORT CELLS
# The first cell behind each rx_in pin and the last before each rx_out pin go into their
# stage's band straight across from the pin, so that the wire from the pin crosses the
# SRAM field as one vertical run.
set block [ord::get_db_block]
foreach {pattern band} {rx_in_data* rx_first rx_out_data* rx_second} {
  set region [$block findRegion $band]
  set box [lindex [$region getBoundaries] 0]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set group [$block findGroup $band]
  set moved 0
  foreach bterm [$block getBTerms] {
    if {![string match $pattern [$bterm getName]]} {
      continue
    }
    set net [$bterm getNet]
    set cells [lsort -unique [lmap iterm [$net getITerms] {$iterm getInst}]]
    if {[llength $cells] != 1} {
      continue
    }
    set cell [lindex $cells 0]
    set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
    $cell setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
    if {[$cell getGroup] eq "NULL"} {
      $group addInst $cell
    }
    if {$band eq "rx_second"} {
      $net setDoNotTouch 1
    }
    incr moved
  }
  utl::report "Moved $moved receive port cells into $band"
}

# RECEIVE INPUT BUFFERS
# A north pin has no row under it for 90 um, so the driver outside sees the whole wire
# over the field. Each receive input gets one smallest buffer of its own in the first band
# straight below its pin, and the pin's net and the buffer are kept from repair, which
# would otherwise load the wire with a larger cell.
set region [$block findRegion rx_first]
set box [lindex [$region getBoundaries] 0]
set y [expr {([$box yMin] + [$box yMax]) / 2}]
set group [$block findGroup rx_first]
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set buffered 0
foreach bterm [$block getBTerms] {
  if {![string match rx_in_data* [$bterm getName]] && [$bterm getName] ni {rx_in_valid rst_rx_n}} {
    continue
  }
  set net [$bterm getNet]
  set inner [odb::dbNet_create $block rx_in_buffered$buffered]
  foreach iterm [$net getITerms] {
    $iterm disconnect
    $iterm connect $inner
  }
  set buffer [odb::dbInst_create $block $buffer_master rx_in_buffer$buffered]
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $inner
  set pin [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  $buffer setLocation [expr {([$pin xMin] + [$pin xMax]) / 2}] $y
  $buffer setPlacementStatus PLACED
  $group addInst $buffer
  $buffer setDoNotTouch 1
  $net setDoNotTouch 1
  incr buffered
}
utl::report "Buffered $buffered receive inputs in rx_first"

global_connect

# FLOW CHECKS
# The chains and the scan_en buffers are in, so the endpoints, the macros and every supply
# pin are checked once more before the placement goes on.
source [file join [file dirname [info script]] flow_checks.tcl]
check_constrained_endpoints
check_macros
check_supplies 0

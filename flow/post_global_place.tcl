source [file join [file dirname [info script]] scan.tcl]
stitch_scan_chains

# RECEIVE PORT CELLS
# The first cell behind each rx_in pin and the last before each rx_out pin go into their
# stage's band straight across from the pin, so that the wire from the pin crosses the
# SRAM field as one vertical run. Its net is kept from repair, which would otherwise hang
# a repeater beside the pin where no row lies under the field. Its transition is left to
# the routed, extracted check, on M5 and M7 rather than the averaged placement wire.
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
    $net setDoNotTouch 1
    incr moved
  }
  utl::report "Moved $moved receive port cells into $band"
}

global_connect

# SRAMS BY ROLE
# The tag map is told from the bitmap banks, which share its master, by its instance name.
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set contexts {}
set tag_maps {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 {
      lappend contexts $inst
    }
    fakeram_256x64 {
      if {[string match *tag* [$inst getName]]} {
        lappend tag_maps $inst
      } else {
        lappend banks $inst
      }
    }
  }
}
if {[llength $contexts] != 1 || [llength $tag_maps] != 1 || [llength $banks] != 8} {
  utl::error FLW 910 "Expected one context, one tag map and eight bitmap banks,\
    found [llength $contexts], [llength $tag_maps] and [llength $banks]."
}
set context [lindex $contexts 0]
set tag_map [lindex $tag_maps 0]
set banks [lmap name [lsort -dictionary [lmap bank $banks {$bank getName}]] {$block findInst $name}]

# FIELD OUTLINE
# The field is inset from west and east, so that every port keeps its first register beside
# its pins. It stands below a band of rows along the north edge, where the receive inputs
# are buffered beside their pins, because the port's driver cannot carry a pin wire over
# the whole field within the transition limit. The band is at least 6.48 um, and the field's
# top stands a multiple of 2.16 um above the core's south edge, so the macro pins stay on
# the M4 tracks.
set core [$block getCoreArea]
set core_west [expr {[$core xMin] / $dbu}]
set core_east [expr {[$core xMax] / $dbu}]
set core_south [expr {[$core yMin] / $dbu}]
set north_band 6.48
set field_north [expr {$core_south + 2.16 * floor(([$core yMax] / $dbu - $north_band - $core_south) / 2.16 + 1e-6)}]
set inset 10.0

# The east pair's channel also takes the slices of banks 3 and 7, which have no room east of
# them, and at 16 um it left 14,000 router faults there; 24 um routes clean.
set channel 24.0

proc macro_size {inst} {
  set master [$inst getMaster]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($dbu)}] [expr {[$master getHeight] / double($dbu)}]]
}

# CONTEXT AND TAG MAP, WEST
# Both face east (MY puts the pins on the east edge). The context's lower half, where its
# read data leaves, faces the header builder under the tag map; its upper half faces the
# channel behind the tag map.
lassign [macro_size $context] context_width context_height
lassign [macro_size $tag_map] tag_width tag_height
set x [expr {$core_west + $inset}]
place_macro -macro_name [$context getName] -location [list $x [expr {$field_north - $context_height}]] \
  -orientation MY
set x [expr {$x + $context_width + $channel}]
place_macro -macro_name [$tag_map getName] -location [list $x [expr {$field_north - $tag_height}]] \
  -orientation MY

# BITMAP BANKS, EAST
# Two rows of two facing pairs. The west bank of a pair is mirrored so that both face the
# channel between them, where their bank slices are placed. Pairs stand back to back.
# The rows stand 6.48 um apart, a multiple of 2.16 um that keeps the pins on the M4 tracks,
# so that rows run between them across the field. The write data of all eight banks comes
# from one cone in the bitmap, and with the rows 2.16 um apart its buffers between the two
# channels had no site nearer than the field's south edge. The pairs stand 2.16 um apart:
# back to back, the router warned that the two banks' pins and obstructions meet (DRT-9957).
set row_gap 6.48
set pair_gap 2.16
set row 0
foreach row_banks [list [lrange $banks 0 3] [lrange $banks 4 7]] {
  lassign [macro_size [lindex $row_banks 0]] bank_width bank_height
  set y [expr {$field_north - ($row + 1) * $bank_height - $row * $row_gap}]
  set x [expr {$core_east - $inset - 4 * $bank_width - 2 * $channel - $pair_gap}]
  foreach {west_bank east_bank} $row_banks {
    place_macro -macro_name [$west_bank getName] -location [list $x $y] -orientation MY
    set x [expr {$x + $bank_width + $channel}]
    place_macro -macro_name [$east_bank getName] -location [list $x $y] -orientation R0
    set x [expr {$x + $bank_width + $pair_gap}]
  }
  incr row
}

foreach inst [list $context $tag_map {*}$banks] {
  $inst setPlacementStatus FIRM
}

source [file join [file dirname [info script]] flow_checks.tcl]
check_macros

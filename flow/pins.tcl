# EDGES AND TRACKS
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set core [$block getCoreArea]
set edge_span [dict create \
  west [list [$core yMin] [$core yMax]] east [list [$core yMin] [$core yMax]] \
  north [list [$core xMin] [$core xMax]] south [list [$core xMin] [$core xMax]]]
set edge_layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}

# Free track coordinates of a layer across the edge, with used ones dropped as pins take them.
set tracks [dict create]
foreach layer_name {M4 M5 M6 M7} {
  set layer [$tech findLayer $layer_name]
  set grid [$block findTrackGrid $layer]
  if {[$layer getDirection] eq "HORIZONTAL"} {
    dict set tracks $layer_name [$grid getGridY]
  } else {
    dict set tracks $layer_name [$grid getGridX]
  }
}

# SUPPLY COLUMNS
# Vertical supply wires on M5 (macro straps) and M9 (mesh straps, with the stacks from the
# M3 straps below them at every M8 crossing) close their columns to the receive bus on M5
# and M7, so no north or south pin may stand in one. The clearance keeps a pin clear of the
# via landings beside a strap.
set clearance [expr {round(0.2 * $dbu)}]
set closed_columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      if {$layer_name ni {M5 M9} || [$box getDY] < [$box getDX]} {
        continue
      }
      lappend closed_columns [list [expr {[$box xMin] - $clearance}] [expr {[$box xMax] + $clearance}]]
    }
  }
}
foreach layer_name {M5 M7} {
  set open {}
  foreach x [dict get $tracks $layer_name] {
    set closed 0
    foreach column $closed_columns {
      if {$x >= [lindex $column 0] && $x <= [lindex $column 1]} {
        set closed 1
        break
      }
    }
    if {!$closed} {
      lappend open $x
    }
  }
  dict set tracks $layer_name $open
}

# Takes the free track of a layer nearest to a coordinate, and returns it.
proc take_track {layer_name target} {
  upvar 1 tracks tracks
  set free [dict get $tracks $layer_name]
  set best -1
  set best_distance inf
  set index 0
  foreach position $free {
    set distance [expr {abs($position - $target)}]
    if {$distance < $best_distance} {
      set best $index
      set best_distance $distance
    } elseif {$position > $target} {
      break
    }
    incr index
  }
  if {$best < 0} {
    utl::error FLW 901 "No free $layer_name track left for a pin."
  }
  set position [lindex $free $best]
  dict set tracks $layer_name [lreplace $free $best $best]
  return $position
}

# Places pins on an edge, in order from west or south, each on its own track.
proc place_edge_pins {edge pins {positions {}}} {
  upvar 1 tracks tracks edge_span edge_span edge_layers edge_layers die die dbu dbu placed placed
  lassign [dict get $edge_span $edge] low high
  set count [llength $pins]
  set taken {}
  set index 0
  foreach pin $pins {
    if {[llength $positions] > 0} {
      lassign [lindex $positions $index] layer_name position
      set free [dict get $tracks $layer_name]
      set found [lsearch -exact -integer $free $position]
      if {$found >= 0} {
        dict set tracks $layer_name [lreplace $free $found $found]
      }
    } else {
      set layer_name [lindex [dict get $edge_layers $edge] [expr {$index % 2}]]
      set target [expr {$low + ($index + 0.5) * ($high - $low) / $count}]
      set position [take_track $layer_name $target]
    }
    switch $edge {
      west  { set location [list [$die xMin] $position] }
      east  { set location [list [$die xMax] $position] }
      north { set location [list $position [$die yMax]] }
      south { set location [list $position [$die yMin]] }
    }
    set location [list [expr {[lindex $location 0] / $dbu}] [expr {[lindex $location 1] / $dbu}]]
    set layer [[ord::get_db_tech] findLayer $layer_name]
    set width [expr {[$layer getWidth] / $dbu}]
    if {$edge in {west east}} {
      set size [list 0.3 $width]
    } else {
      set size [list $width 0.3]
    }
    place_pin -pin_name $pin -layer $layer_name -location $location -pin_size $size -force_to_die_boundary
    lappend taken [list $layer_name $position]
    dict set placed $pin $edge
    incr index
  }
  return $taken
}

# Port names matching the patterns, bus bits in ascending order.
proc ports_matching {args} {
  set names {}
  foreach pattern $args {
    set matched {}
    foreach bterm [[ord::get_db_block] getBTerms] {
      if {[string match $pattern [$bterm getName]]} {
        lappend matched [$bterm getName]
      }
    }
    lappend names {*}[lsort -dictionary $matched]
  }
  return $names
}

set placed [dict create]

# HOST DMA, WEST
place_edge_pins west [ports_matching cmp_data* cmp_valid cmp_ready cmp_side* rdreq_valid rdreq_ready rdreq_data*]

# EGRESS AND ACK RECORDS, EAST
place_edge_pins east [ports_matching egr_data* egr_hdr* egr_valid egr_ready egr_sop egr_eop ack_valid ack_ready ack_data*]

# RECEIVE BUS, NORTH TO SOUTH
# The receive data pins stand only over the SRAMs of the north row, at least 3 um inside
# their sides. The wire from a pin's buffer in the north band runs straight down over the
# macro to its register below the field, where one from a pin over a channel or gap detours
# through the crowded rows and breaks the transition limit. The open M5 and M7 tracks over
# the macros are shared out evenly.
set side_margin [expr {round(3.0 * $dbu)}]
set field_north [$core yMin]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set field_north [expr {max($field_north, [[$inst getBBox] yMax])}]
  }
}
set macro_spans {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[[$inst getMaster] isBlock] && [$box yMax] == $field_north} {
    lappend macro_spans [list [$box xMin] [$box xMax]]
  }
}

# Whether a coordinate lies over one of the north row's macros, at least margin inside it.
proc over_macro {x margin} {
  upvar 1 macro_spans macro_spans
  foreach span $macro_spans {
    if {$x >= [lindex $span 0] + $margin && $x <= [lindex $span 1] - $margin} {
      return 1
    }
  }
  return 0
}

set slots {}
foreach layer_name {M5 M7} {
  foreach x [dict get $tracks $layer_name] {
    if {[over_macro $x $side_margin]} {
      lappend slots [list $layer_name $x]
    }
  }
}
set slots [lsort -integer -index 1 $slots]
set rx_in_data [ports_matching rx_in_data*]
set count [expr {[llength $rx_in_data] + 2}]
if {[llength $slots] < $count} {
  utl::error FLW 903 "Only [llength $slots] open tracks over the SRAMs for $count receive pins."
}
set chosen {}
for {set index 0} {$index < $count} {incr index} {
  lappend chosen [lindex $slots [expr {int(($index + 0.5) * [llength $slots] / $count)}]]
}

# rx_in_valid and rst_rx_n stand in the middle of the bus, at the centre of the edge.
set centre [expr {([$die xMin] + [$die xMax]) / 2}]
set split 0
while {$split < $count - 2 && [lindex $chosen [expr {$split + 1}] 1] < $centre} {
  incr split
}
set north [concat [lrange $rx_in_data 0 [expr {$split - 1}]] rx_in_valid rst_rx_n \
  [lrange $rx_in_data $split end]]
set columns [place_edge_pins north $north $chosen]

# The clock pin must have rows under it, so that the root of its tree stands beside it. It
# takes the free M7 track nearest the centre that is not over a macro.
set clock_track ""
foreach x [dict get $tracks M7] {
  if {![over_macro $x [expr {-$side_margin}]] && ($clock_track eq "" || abs($x - $centre) < abs($clock_track - $centre))} {
    set clock_track $x
  }
}
lappend north clk_rx
lappend columns {*}[place_edge_pins north clk_rx [list [list M7 $clock_track]]]

# Each rx_out bit stands straight below its rx_in bit, and clk_core under clk_rx.
set south [lmap pin $north {
  switch -glob $pin {
    rx_in_data* { string map {rx_in_ rx_out_} $pin }
    rx_in_valid { string cat rx_out_valid }
    clk_rx { string cat clk_core }
    rst_rx_n { string cat rst_core_n }
  }
}]
place_edge_pins south $south $columns

# REGISTER PORT, SCAN AND RESETS, SOUTH
place_edge_pins south [ports_matching reg_* scan_en scan_in* scan_out* clk_reg rst_reg_n]

set missing {}
foreach bterm [$block getBTerms] {
  if {![dict exists $placed [$bterm getName]] && [$bterm getSigType] ni {POWER GROUND}} {
    lappend missing [$bterm getName]
  }
}
if {[llength $missing] > 0} {
  utl::error FLW 902 "Ports without an edge: [join $missing {, }]"
}

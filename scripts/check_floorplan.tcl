set passed 0
set failed 0
proc check {name ok detail} {
  global passed failed
  if {$ok} {
    incr passed
    puts "PASS $name: $detail"
  } else {
    incr failed
    puts "FAIL $name: $detail"
  }
}
# A tolerance is inclusive, and a value exactly on its bound must not fail by rounding.
proc near {value target tolerance} {
  return [expr {abs($value - $target) <= $tolerance + 1e-9}]
}

# LIBRARY VIEWS
foreach name {FLOORPLAN_DEF PLACED_DEF FLOW_CONFIG} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    puts "FAIL inputs: $name is not set or names no file"
    exit 1
  }
}
set lef $::env(FLOW_HOME)/platforms/asap7/lef
read_lef $lef/asap7_tech_1x_201209.lef
foreach vt {L R SL} {
  read_lef $lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $lef/fakeram_256x64.lef
read_lef $lef/fakeram_256x128.lef

# Utilization of cells and macros over the core, with or without taps and endcaps.
# Fillers stand only in a finished layout, which this check also reads in place of the placement.
proc utilization {block with_taps} {
  set core [$block getCoreArea]
  set area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {(!$with_taps && [string match TAPCELL* [$master getName]]) || [$master isFiller]
        || [string match FILLER* [$master getName]]} {
      continue
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight]}]
  }
  return [expr {100.0 * $area / ([$core dx] * double([$core dy]))}]
}

# FLOORPLAN
read_def $::env(FLOORPLAN_DEF)
set block [ord::get_db_block]
set dbu [expr {double([$block getDbUnitsPerMicron])}]
set core [$block getCoreArea]
set aspect [expr {double([$core dx]) / [$core dy]}]
check outline [near $aspect 1.2 0.01] [format "core %.2f x %.2f um, %.3f:1, within 1.19 to 1.21" \
  [expr {[$core dx] / $dbu}] [expr {[$core dy] / $dbu}] $aspect]
set floorplan_utilization [utilization $block 0]
check floorplan_utilization [near $floorplan_utilization 52.0 0.5] \
  [format "%.1f%% of the core with scan flops and macros, before taps" $floorplan_utilization]
set unswapped 0
foreach inst [$block getInsts] {
  if {[string match DFFHQN* [[$inst getMaster] getName]]} {
    incr unswapped
  }
}
check scan_swap [expr {$unswapped == 0}] "$unswapped flops without their scan twin"
odb::dbChip_destroy [[ord::get_db] getChip]

# PLACED DESIGN
read_def $::env(PLACED_DEF)
set block [ord::get_db_block]
set core [$block getCoreArea]
set die [$block getDieArea]
# The same bound holds for the placement and for the routed layout, which make finish-checks reads here.
set utilization_limit 65.0
set placed_utilization [utilization $block 1]
check placed_utilization [expr {$placed_utilization <= $utilization_limit}] \
  [format "%.1f%% of the core with taps, buffers and macros, at most %s%%" $placed_utilization $utilization_limit]

# SRAM FIELD
set contexts {}
set tag_maps {}
set banks {}
foreach inst [$block getInsts] {
  switch [[$inst getMaster] getName] {
    fakeram_256x128 { lappend contexts $inst }
    fakeram_256x64 {
      if {[string match *tag* [$inst getName]]} {
        lappend tag_maps $inst
      } else {
        lappend banks $inst
      }
    }
  }
}
set found [expr {[llength $contexts] == 1 && [llength $tag_maps] == 1 && [llength $banks] == 8}]
check macro_count $found "[llength $contexts] context, [llength $tag_maps] tag map, [llength $banks] banks"
if {!$found} {
  puts "check_floorplan: $passed passed, [incr failed] failed"
  exit 1
}
set context [lindex $contexts 0]
set tag_map [lindex $tag_maps 0]
set banks [lmap name [lsort -dictionary [lmap bank $banks {$bank getName}]] {$block findInst $name}]
set macros [list $context $tag_map {*}$banks]
proc um {value} {
  return [expr {$value / double([[ord::get_db_block] getDbUnitsPerMicron])}]
}

set unfixed [lmap inst $macros {if {[$inst getPlacementStatus] in {FIRM LOCKED COVER}} continue; $inst getName}]
check macro_fixed [expr {[llength $unfixed] == 0}] "[llength $unfixed] macros not fixed [join $unfixed {, }]"

# The north row of the field stands 6.48 to 8.64 um below the north edge, under the band of
# rows that holds the receive input buffers, and a multiple of 2.16 um above the south edge.
set north_row [list $context $tag_map {*}[lrange $banks 0 3]]
set field_north [tcl::mathfunc::max {*}[lmap inst $north_row {[$inst getBBox] yMax}]]
set band [um [expr {[$core yMax] - $field_north}]]
set grid [expr {round(2.16 * $dbu)}]
set off_line [lmap inst $north_row {if {[[$inst getBBox] yMax] == $field_north} continue; $inst getName}]
set on_grid [expr {($field_north - [$core yMin]) % $grid == 0}]
check field_under_north_band [expr {[llength $off_line] == 0 && $on_grid && $band >= 6.48 - 1e-9 && $band < 8.64}] \
  [format "north band %.2f um, field top %s the 2.16 um grid; %d north-row macros off its line %s" $band \
  [expr {$on_grid ? "on" : "off"}] [llength $off_line] [join $off_line {, }]]
set field_west [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] xMin}]]
set field_east [tcl::mathfunc::max {*}[lmap inst $macros {[$inst getBBox] xMax}]]
set entry_rows 0
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] >= $field_north && [$box xMin] <= $field_west && [$box xMax] >= $field_east} {
    incr entry_rows
  }
}
check north_band_rows [expr {$entry_rows > 0}] "$entry_rows rows across the whole field between it and the north edge"

set field_south [tcl::mathfunc::min {*}[lmap inst $macros {[$inst getBBox] yMin}]]
# The field fills the north half of the core below the north band, so it may reach the band's
# height below the middle, and 5% of the core height more.
set middle [expr {([$core yMin] + [$core yMax]) / 2}]
check field_north_half [expr {$field_south >= $middle - 0.05 * [$core dy] - ([$core yMax] - $field_north)}] \
  [format "field from %.1f um, core middle at %.1f um, north band %.2f um" [um $field_south] [um $middle] \
  [um [expr {[$core yMax] - $field_north}]]]
set west_inset [um [expr {$field_west - [$core xMin]}]]
set east_inset [um [expr {[$core xMax] - $field_east}]]
check field_insets [expr {[near $west_inset 10 1] && [near $east_inset 10 1]}] \
  [format "west %.2f um, east %.2f um" $west_inset $east_inset]

check context_orientation [expr {[$context getOrient] eq "MY" && [$tag_map getOrient] eq "MY"}] \
  "context [$context getOrient], tag map [$tag_map getOrient], pins facing east"
set west_units [expr {[[$tag_map getBBox] xMax] < [tcl::mathfunc::min {*}[lmap bank $banks {[$bank getBBox] xMin}]] \
  && [[$context getBBox] xMax] <= [[$tag_map getBBox] xMin]}]
check context_west $west_units "context, then tag map, west of every bank"

set pairs_ok 1
set detail {}
foreach {west_bank east_bank} $banks {
  set channel [um [expr {[[$east_bank getBBox] xMin] - [[$west_bank getBBox] xMax]}]]
  set same_row [expr {[[$east_bank getBBox] yMin] == [[$west_bank getBBox] yMin]}]
  if {[$west_bank getOrient] ne "MY" || [$east_bank getOrient] ne "R0" || !$same_row || ![near $channel 24 1]} {
    set pairs_ok 0
  }
  lappend detail [format "%s %s/%s %.2f um" [$west_bank getOrient] [$east_bank getOrient] \
    [expr {$same_row ? "level" : "offset"}] $channel]
}
check bank_pairs $pairs_ok [join $detail {; }]
set row_gap [um [expr {[[[lindex $banks 0] getBBox] yMin] - [[[lindex $banks 4] getBBox] yMax]}]]
check bank_row_gap [near $row_gap 6.48 0] [format "%.2f um between the two rows of banks, wants 6.48" $row_gap]

# KEEP-OUTS
# No cell within 1 um of a macro's side or 2 um of its top and bottom.
set intruders 0
set halo_x [expr {round(1.0 * $dbu)}]
set halo_y [expr {round(2.0 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  foreach macro $macros {
    set keep [$macro getBBox]
    if {[$box xMax] > [$keep xMin] - $halo_x && [$box xMin] < [$keep xMax] + $halo_x
        && [$box yMax] > [$keep yMin] - $halo_y && [$box yMin] < [$keep yMax] + $halo_y} {
      incr intruders
      break
    }
  }
}
check keep_outs [expr {$intruders == 0}] "$intruders cells inside a macro's halo"

# PINS BY EDGE
set sides {
  west {cmp_* rdreq_*}
  east {egr_* ack_*}
  north {rx_in_* clk_rx rst_rx_n}
  south {rx_out_* reg_* scan_* clk_core clk_reg rst_core_n rst_reg_n}
}
set layers {west {M4 M6} east {M4 M6} north {M5 M7} south {M5 M7}}
set pins [dict create]
set misplaced {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$bterm getName]
  set pin [lindex [$bterm getBPins] 0]
  set box [lindex [$pin getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  dict set pins $name [list $x $y $layer]
  if {[$box xMin] <= [$die xMin]} {
    set edge west
  } elseif {[$box xMax] >= [$die xMax]} {
    set edge east
  } elseif {[$box yMax] >= [$die yMax]} {
    set edge north
  } elseif {[$box yMin] <= [$die yMin]} {
    set edge south
  } else {
    set edge inside
  }
  set wanted ""
  dict for {side patterns} $sides {
    foreach pattern $patterns {
      if {[string match $pattern $name] && $wanted eq ""} {
        set wanted $side
      }
    }
  }
  if {$wanted eq "" || $edge ne $wanted || $layer ni [dict get $layers $wanted]} {
    lappend misplaced "$name on $edge $layer (wants [expr {$wanted eq "" ? "none" : $wanted}])"
  }
}
check pin_sides [expr {[llength $misplaced] == 0}] \
  "[dict size $pins] ports; [llength $misplaced] off their edge or layer[expr {[llength $misplaced] ? ": [join [lrange $misplaced 0 4] {, }]" : ""}]"

set crooked 0
dict for {name position} $pins {
  if {[regexp {^rx_in_data\[(\d+)\]$} $name -> bit]} {
    set partner [dict get $pins "rx_out_data\[$bit\]"]
    if {[lindex $partner 0] != [lindex $position 0] || [lindex $partner 2] ne [lindex $position 2]} {
      incr crooked
    }
  }
}
check rx_columns [expr {$crooked == 0}] "$crooked rx_out bits not straight below their rx_in bit"

# clk_rx stands beside the SRAM field, where rows lie under it, so the middle tenth of the
# edge counts as its centre.
set centre [expr {([$die xMin] + [$die xMax]) / 2.0}]
set clock_offsets [lmap clock {clk_core clk_rx} {um [expr {abs([lindex [dict get $pins $clock] 0] - $centre)}]}]
check clock_pins_centred [expr {[tcl::mathfunc::max {*}$clock_offsets] <= 0.05 * [um [$die dx]]}] \
  [format "clk_core %.2f um and clk_rx %.2f um from the centre" {*}$clock_offsets]

# Receive pins stand clear of the vertical supply straps on M5 and M9.
set columns {}
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] in {M5 M9} && [$box getDY] > [$box getDX]} {
        lappend columns [list [$box xMin] [$box xMax]]
      }
    }
  }
}
set blocked 0
dict for {name position} $pins {
  if {![string match rx_* $name]} {
    continue
  }
  foreach column $columns {
    if {[lindex $position 0] >= [lindex $column 0] && [lindex $position 0] <= [lindex $column 1]} {
      incr blocked
      break
    }
  }
}
check rx_clear_of_straps [expr {$blocked == 0 && [llength $columns] > 0}] \
  "$blocked receive pins under one of [llength $columns] vertical supply straps"

# Registers of the west and east ports stand within the 10 um band along their edge. They
# are found from each port through buffers and inverters.
proc port_registers {bterm} {
  set input [expr {[$bterm getIoType] eq "INPUT"}]
  set found {}
  set nets [list [$bterm getNet]]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach iterm [$net getITerms] {
      if {!($input ? [$iterm isInputSignal] : [$iterm isOutputSignal])} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$inst getMaster] isSequential]} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm [expr {$input ? "Y" : "A"}]] getNet]
      }
    }
  }
  return $found
}
set band [expr {round(10.0 * $dbu)}]
set far {}
set registers 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[regexp {^(cmp_|rdreq_)} $name]} {
    set edge west
  } elseif {[regexp {^(egr_|ack_)} $name]} {
    set edge east
  } else {
    continue
  }
  foreach flop [port_registers $bterm] {
    incr registers
    set box [$flop getBBox]
    if {($edge eq "west" && [$box xMax] > [$core xMin] + $band) || ($edge eq "east" && [$box xMin] < [$core xMax] - $band)} {
      lappend far "[$flop getName] ($name)"
    }
  }
}
check port_registers [expr {$registers > 0 && [llength $far] == 0}] \
  "$registers registers of west and east ports; [llength $far] beyond 10 um of their edge[expr {[llength $far] ? ": [join [lrange $far 0 2] {, }]" : ""}]"

# ROUTING LAYERS
set config [read [open $::env(FLOW_CONFIG)]]
regexp -line {^export MIN_ROUTING_LAYER\s*=\s*(\S+)} $config -> min_layer
regexp -line {^export MAX_ROUTING_LAYER\s*=\s*(\S+)} $config -> max_layer
check routing_layers [expr {[info exists min_layer] && [info exists max_layer] && $max_layer eq "M7"}] \
  "signals on [expr {[info exists min_layer] ? $min_layer : "?"}] to [expr {[info exists max_layer] ? $max_layer : "?"}]"
set supply_layers {}
foreach net_name {VDD VSS} {
  set bterm [$block findBTerm $net_name]
  if {$bterm ne "NULL"} {
    foreach pin [$bterm getBPins] {
      foreach box [$pin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
}
set supply_layers [lsort -unique $supply_layers]
check supply_pins [expr {$supply_layers eq "M9"}] "supply block pins on [join $supply_layers {, }]"

# Each supply net has M9 straps from the south to the north edge of the core, M8 straps
# across the core from its first to its last M9 strap (within one 10.8 um pitch of the west
# and east edges), each at least every 10.8 um, and M8 straps over every macro. No supply
# wire lies above M9.
set mesh_faults {}
set pitch [expr {round(10.8 * $dbu)}]
foreach net_name {VDD VSS} {
  set full_height 0
  set full_width 0
  set layers {}
  set m8_boxes {}
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        continue
      }
      set layer_name [[$box getTechLayer] getName]
      lappend layers $layer_name
      if {$layer_name eq "M9" && [$box yMin] <= [$core yMin] && [$box yMax] >= [$core yMax]} {
        incr full_height
      }
      if {$layer_name eq "M8"} {
        lappend m8_boxes $box
        if {[$box xMin] <= [$core xMin] + $pitch && [$box xMax] >= [$core xMax] - $pitch} {
          incr full_width
        }
      }
    }
  }
  set wanted [expr {int([$core dx] / (10.8 * $dbu))}]
  if {$full_height < $wanted} {
    lappend mesh_faults "$net_name has $full_height full-height M9 straps, wants $wanted"
  }
  set wanted [expr {int([$core dy] / (10.8 * $dbu))}]
  if {$full_width < $wanted} {
    lappend mesh_faults "$net_name has $full_width full-width M8 straps, wants $wanted"
  }
  foreach macro $macros {
    set keep [$macro getBBox]
    set covered 0
    foreach box $m8_boxes {
      if {[$box xMin] < [$keep xMax] && [$box xMax] > [$keep xMin] && [$box yMin] < [$keep yMax] && [$box yMax] > [$keep yMin]} {
        incr covered
      }
    }
    if {$covered == 0} {
      lappend mesh_faults "$net_name has no M8 strap over [$macro getName]"
    }
  }
  set above [lsearch -all -inline -not -regexp [lsort -unique $layers] {^M[1-9]$}]
  if {[llength $above] > 0} {
    lappend mesh_faults "$net_name has wires on [join $above {, }]"
  }
}
check supply_mesh [expr {[llength $mesh_faults] == 0}] \
  [expr {[llength $mesh_faults] ? [join [lrange $mesh_faults 0 4] {; }] : "M9 and M8 straps across the whole core and M8 over every macro on both nets"}]

# Every row in the insets west and east of the field, beside the macros, meets an M3 strap of
# each supply net, which joins its rails to the mesh.
set m3_straps [dict create VDD {} VSS {}]
foreach net_name {VDD VSS} {
  foreach swire [[$block findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M3" && [$box getDY] > [$box getDX]} {
        dict lappend m3_straps $net_name $box
      }
    }
  }
}
set inset_rows 0
set unfed {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMin] < $field_south || [$box yMax] > $field_north} {
    continue
  }
  if {[$box xMax] > $field_west && [$box xMin] < $field_east} {
    continue
  }
  incr inset_rows
  foreach net_name {VDD VSS} {
    set met 0
    foreach strap [dict get $m3_straps $net_name] {
      if {[$strap xMin] >= [$box xMin] && [$strap xMax] <= [$box xMax]
          && [$strap yMin] <= [$box yMin] && [$strap yMax] >= [$box yMax]} {
        set met 1
        break
      }
    }
    if {!$met} {
      lappend unfed "[$row getName] $net_name"
    }
  }
}
check inset_straps [expr {$inset_rows > 0 && [llength $unfed] == 0}] \
  "$inset_rows inset rows beside the field; [llength $unfed] without an M3 strap of a net[expr {[llength $unfed] ? ": [join [lrange $unfed 0 3] {, }]" : ""}]"

# SCAN CHAINS
# Each chain is followed from scan_in through SI and QN, and through buffers the flow has
# put on the way, to scan_out.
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

# Scan inputs and scan outputs that a net reaches, through buffers and inverters.
proc scan_loads {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets] > 0} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    foreach bterm [$net getBTerms] {
      if {[string match scan_out* [$bterm getName]]} {
        lappend found [$bterm getName]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set expected_domains {}
foreach {clock count} {clk_core 16 clk_rx 2 clk_reg 1} {
  lappend expected_domains {*}[lrepeat $count $clock]
}
set scan_flops [dict create]
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set scan_flops [$inst getName] 0
  }
}
set chain_faults {}
set lengths [dict create]
for {set chain 0} {$chain < 19} {incr chain} {
  set bterm [$block findBTerm "scan_in\[$chain\]"]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    lappend chain_faults "scan_in\[$chain\] missing"
    continue
  }
  set net [$bterm getNet]
  set length 0
  set last ""
  while 1 {
    set loads [scan_loads $net]
    if {[llength $loads] != 1} {
      lappend chain_faults "chain $chain forks or stops after $length flops"
      break
    }
    set load [lindex $loads 0]
    if {$load eq "scan_out\[$chain\]"} {
      break
    }
    if {[string match scan_out* $load]} {
      lappend chain_faults "chain $chain ends at $load"
      break
    }
    set domain [clock_port [$load findITerm CLK]]
    if {$domain ne [lindex $expected_domains $chain]} {
      lappend chain_faults "chain $chain holds [$load getName] on $domain"
    }
    if {[dict get $scan_flops [$load getName]]} {
      lappend chain_faults "chain $chain meets [$load getName] twice"
      break
    }
    dict set scan_flops [$load getName] 1
    incr length
    set last $load
    set net [[$load findITerm QN] getNet]
  }
  dict lappend lengths [lindex $expected_domains $chain] $length

  # The last flop must not receive a clock crossing, as the first stage of a synchronizer
  # does: its D cone, through a few levels of logic, must start on its own clock only.
  if {$last ne ""} {
    set nets [list [[$last findITerm D] getNet]]
    set seen [dict create]
    set crossing 0
    for {set depth 0} {$depth < 6 && [llength $nets] > 0 && !$crossing} {incr depth} {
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
          if {[$driver findITerm CLK] ne "NULL"} {
            if {[clock_port [$driver findITerm CLK]] ne [lindex $expected_domains $chain]} {
              set crossing 1
            }
          } elseif {![[$driver getMaster] isBlock]} {
            foreach input [$driver getITerms] {
              if {[$input isInputSignal]} {
                lappend next [$input getNet]
              }
            }
          }
        }
      }
      set nets $next
    }
    if {$crossing} {
      lappend chain_faults "chain $chain ends on [$last getName], which receives a clock crossing"
    }
  }
}
set loose [llength [lmap {name on} $scan_flops {if {$on} continue; set name}]]
check scan_chains [expr {[llength $chain_faults] == 0 && $loose == 0}] \
  "19 chains; $loose scan flops on no chain[expr {[llength $chain_faults] ? "; [join [lrange $chain_faults 0 4] {; }]" : ""}]"
set balance {}
set balanced 1
dict for {clock chain_lengths} $lengths {
  set spread [expr {[tcl::mathfunc::max {*}$chain_lengths] - [tcl::mathfunc::min {*}$chain_lengths]}]
  if {$spread > 1} {
    set balanced 0
  }
  lappend balance "$clock [llength $chain_lengths] x [tcl::mathfunc::min {*}$chain_lengths]"
}
check scan_balance $balanced [join $balance {, }]

set enables 0
set unreached 0
set nets [list [[$block findBTerm scan_en] getNet]]
set reached [dict create]
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[[$iterm getMTerm] getName] eq "SE"} {
      dict set reached [$inst getName] 1
    } elseif {[regexp {^(BUF|INV|HB|CKINVDC)} [[$inst getMaster] getName]]} {
      lappend nets [[$inst findITerm Y] getNet]
    }
  }
}
dict for {name on} $scan_flops {
  if {![dict exists $reached $name]} {
    incr unreached
  }
}
check scan_enable [expr {$unreached == 0}] "$unreached scan flops whose SE is not on the scan_en tree"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]

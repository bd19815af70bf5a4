# DRIVERS INSIDE THE CLOCK TREE
# The tree builder aims at the slew at the register pins. A tree buffer that drives other
# tree cells across a long span can still leave their inputs above the clock-path limit,
# such as the root buffer of a gated branch of the egress output slices, whose five leaf
# buffers stand along 100 um of the east edge. Each such driver takes the next larger tree
# buffer until every load of its net is within the aim, or it is the largest.
#
# The tree is sized twice. After the build, on the placement estimate, with an aim of 42 ps
# against the SDC's clock-path limit of 50 ps at SS. That estimate prices the long trunk
# nets low: on the routed layout, extracted with the cuts' resistance, pins that it puts at
# 39 to 41 ps read up to 30% more. Then after global routing, on the global routes, with an
# aim of 44 ps: the routed slews of the tree's pins read at most 8% above that estimate, and
# 7% below it at the median.

# The tree's buffer cells, weakest first: the LVT buffers from BUFx4 up, as the tree
# builder takes them.
proc clock_tree_buffer_sizes {} {
  set sizes {}
  foreach cell [get_lib_cells *INVBUF_LVT*/BUFx*] {
    set name [get_name $cell]
    if {[regexp {^BUFx(\d+)(f?)_} $name -> drive fast] && $drive >= 4 && ![get_property $cell dont_use]} {
      lappend sizes [list $name [expr {$drive + ($fast eq "f" ? 0.5 : 0.0)}]]
    }
  }
  if {[llength $sizes] == 0} {
    utl::error FLW 931 "No LVT buffer found for the sizing of the clock tree."
  }
  return [lmap entry [lsort -unique -real -index 1 $sizes] {lindex $entry 0}]
}

# Worst slew over the loads of an STA net, with the pin that has it.
proc clock_net_worst_load {net} {
  set worst 0.0
  set worst_pin ""
  foreach pin [get_pins -quiet -of_objects $net -filter "direction==input"] {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
      set worst_pin [get_full_name $pin]
    }
  }
  return [list $worst $worst_pin]
}

# Upsizes the tree buffers whose net has a load over the aim, one size a round, on the
# parasitics named (placement or global_routing), and reports what it changed and what is
# left over the aim on any clock net, gates' nets included. Returns the resized cells.
proc size_clock_drivers {stage parasitics aim} {
  set sizes [clock_tree_buffer_sizes]
  set largest [lindex $sizes end]
  set resized [dict create]
  for {set round 0} {$round < [llength $sizes]} {incr round} {
    estimate_parasitics -$parasitics
    set changed 0
    foreach cell [get_cells -quiet clkbuf_*] {
      set master [get_property $cell ref_name]
      set index [lsearch -exact $sizes $master]
      if {$index < 0 || $master eq $largest} {
        continue
      }
      set out [get_pins -of_objects $cell -filter "direction==output"]
      set net [get_nets -quiet -of_objects $out]
      if {[llength $net] == 0} {
        continue
      }
      lassign [clock_net_worst_load $net] worst
      if {$worst > $aim} {
        replace_cell $cell [lindex $sizes [expr {$index + 1}]]
        dict set resized [get_full_name $cell] 1
        incr changed
      }
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -$parasitics

  # What is left over the aim, on every clock net.
  set left 0
  set worst 0.0
  set worst_pin ""
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    lassign [clock_net_worst_load [get_nets [$net getName]]] net_worst net_pin
    if {$net_worst > $aim} {
      incr left
    }
    if {$net_worst > $worst} {
      set worst $net_worst
      set worst_pin $net_pin
    }
  }
  utl::report [format "Clock tree drivers upsized %s: %d; clock nets still over the %.0f ps aim: %d; worst load slew %.1f ps at %s" \
    $stage [dict size $resized] $aim $left $worst $worst_pin]
  set block [ord::get_db_block]
  return [lmap name [dict keys $resized] {$block findInst $name}]
}

# The cells that drive clock nets: tree buffers and clock gates.
proc clock_tree_cells {} {
  set cells {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        lappend cells [$iterm getInst]
      }
    }
  }
  return [lsort -unique $cells]
}

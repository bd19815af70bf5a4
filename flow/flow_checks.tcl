# CONSTRAINTS THAT MATCH NOTHING
# The flow's own copy of the constraints is written back by the timer and loses every
# query that matched nothing, so the source file is read again here and its warnings are
# kept. A second read sets the same values, so the session's constraints do not change.
proc check_constraints_match {sdc_file} {
  utl::teeStringBegin
  read_sdc $sdc_file
  set messages [utl::teeStringEnd]
  set empty {}
  foreach line [split $messages "\n"] {
    if {[regexp {\[WARNING STA-\d+\] .*(not found|does nothing)} $line]} {
      lappend empty [string trim $line]
    }
  }
  if {[llength $empty] > 0} {
    utl::error FLW 940 "[llength $empty] constraints in $sdc_file match nothing:\n[join $empty \n]"
  }
  utl::info FLW 941 "Every query in [file tail $sdc_file] matches an object."
}

# UNCONSTRAINED ENDPOINTS
proc check_constrained_endpoints {} {
  sta::redirect_string_begin
  check_setup -verbose -unconstrained_endpoints
  set text [sta::redirect_string_end]
  if {[regexp {There (?:is|are) (\d+) unconstrained endpoints?} $text -> count]} {
    utl::error FLW 942 "$count unconstrained endpoints:\n[string trim $text]"
  }
  # Library warnings that the timer gives while it links the corners pass through.
  set unexpected {}
  foreach line [split $text "\n"] {
    if {[string trim $line] eq ""} {
      continue
    }
    if {[regexp {^\[(WARNING|INFO) [A-Z]+-\d+\]} $line]} {
      puts $line
      continue
    }
    lappend unexpected $line
  }
  if {[llength $unexpected] > 0} {
    utl::error FLW 943 "Unexpected output of the endpoint check:\n[join $unexpected \n]"
  }
  utl::info FLW 944 "Every endpoint is constrained."
}

# MACRO LEGALITY
# Every macro is placed and fixed, lies inside the core on the manufacturing grid, and
# overlaps no other macro.
proc check_macros {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set macros {}
  set faults {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      lappend macros $inst
    }
  }
  foreach inst $macros {
    set name [$inst getName]
    set box [$inst getBBox]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      lappend faults "$name is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin]
        || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    lassign [$inst getOrigin] x y
    if {$grid > 0 && ($x % $grid != 0 || $y % $grid != 0)} {
      lappend faults "$name is off the manufacturing grid at ($x, $y)"
    }
  }
  for {set first 0} {$first < [llength $macros]} {incr first} {
    set a [[lindex $macros $first] getBBox]
    for {set second [expr {$first + 1}]} {$second < [llength $macros]} {incr second} {
      set b [[lindex $macros $second] getBBox]
      if {[$a xMin] < [$b xMax] && [$b xMin] < [$a xMax] && [$a yMin] < [$b yMax] && [$b yMin] < [$a yMax]} {
        lappend faults "[[lindex $macros $first] getName] overlaps [[lindex $macros $second] getName]"
      }
    }
  }
  if {[llength $macros] == 0} {
    lappend faults "the design holds no macro"
  }
  if {[llength $faults] > 0} {
    utl::error FLW 945 "[llength $faults] macro faults:\n[join $faults \n]"
  }
  utl::info FLW 946 "[llength $macros] macros placed, fixed, on grid and apart."
}

# SUPPLY CONNECTIONS
# Every supply pin of every instance is on a supply net of its own kind, and each supply
# net's grid is one connected piece that reaches its block pins. Until the cells are
# legalized on their rows, only the grid itself is checked.
proc check_supplies {legalized} {
  set block [ord::get_db_block]
  set faults {}
  set pins 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} {
        continue
      }
      incr pins
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is unconnected"
      } elseif {[$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] is on [$net getName], a [$net getSigType] net"
      }
    }
  }
  if {[llength $faults] > 0} {
    utl::error FLW 947 "[llength $faults] supply pins are not on their supply:\n[join [lrange $faults 0 19] \n]"
  }
  set nets 0
  foreach net [$block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      if {$legalized} {
        check_power_grid -net [$net getName]
      } else {
        check_power_grid -net [$net getName] -floorplanning
      }
      incr nets
    }
  }
  if {$nets < 2} {
    utl::error FLW 948 "Expected a power and a ground net, found $nets supply nets."
  }
  utl::info FLW 949 "$pins supply pins on their nets, $nets supply grids connected."
}

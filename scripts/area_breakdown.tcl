proc fail {message} {
  puts "area_breakdown: FAIL: $message"
  exit 1
}

foreach name {BREAKDOWN_LAYOUT BREAKDOWN_LIBS BREAKDOWN_SDC BREAKDOWN_ROLE BREAKDOWN_FACTS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set role $::env(BREAKDOWN_ROLE)
if {$role ni {slow fast}} {
  fail "BREAKDOWN_ROLE is '$role', not slow or fast"
}
set layout $::env(BREAKDOWN_LAYOUT)
set spef [expr {[info exists ::env(BREAKDOWN_SPEF)] ? $::env(BREAKDOWN_SPEF) : ""}]
set inputs [list $layout $::env(BREAKDOWN_SDC) {*}$::env(BREAKDOWN_LIBS)]
if {$spef ne ""} {
  lappend inputs $spef
} elseif {![info exists ::env(BREAKDOWN_RCX)] || $::env(BREAKDOWN_RCX) eq ""} {
  fail "neither BREAKDOWN_SPEF nor BREAKDOWN_RCX is set"
} else {
  lappend inputs $::env(BREAKDOWN_RCX)
}
if {[file extension $layout] eq ".def"} {
  if {![info exists ::env(BREAKDOWN_LEFS)] || $::env(BREAKDOWN_LEFS) eq ""} {
    fail "BREAKDOWN_LEFS is not set for the DEF $layout"
  }
  lappend inputs {*}$::env(BREAKDOWN_LEFS)
}
foreach path $inputs {
  if {![file exists $path]} {
    fail "no file $path"
  }
}
set started [clock milliseconds]

# LIBRARIES AND LAYOUT
foreach lib $::env(BREAKDOWN_LIBS) {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(BREAKDOWN_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# CONSTRAINTS OF THE CORNER
set ::SIGNOFF_ROLE $role
set ::clock_tree_built 1
source $::env(BREAKDOWN_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The extraction reaches the timer only through a SPEF, as in the clock skew check.
if {$spef ne ""} {
  read_spef $spef
  set parasitics "SPEF [file tail $spef]"
} else {
  extract_parasitics -ext_model_file $::env(BREAKDOWN_RCX)
  close [file tempfile extracted .spef]
  write_spef $extracted
  read_spef $extracted
  file delete $extracted
  set parasitics "extraction"
}
set loaded [clock milliseconds]

set facts [open $::env(BREAKDOWN_FACTS) w]
proc fact {args} {
  puts $::facts [join $args "\t"]
}

proc plain {name} {
  return [string map {\\ {}} $name]
}

proc buffer_like {master_name} {
  return [regexp {^(BUF|HB|INV|CKINV)} $master_name]
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc area_of {master} {
  return [expr {double([$master getWidth]) * [$master getHeight] / ($::dbu * $::dbu)}]
}

# CLOCK NETWORK
# Each clock net is traced up to its port and nearest clock gate. The buffers and inverters
# passed on the way make up the clock tree.
array set clock_sources {}
set clock_cells [dict create]
proc clock_source {net} {
  global clock_sources clock_cells
  set id [$net getId]
  if {[info exists clock_sources($id)]} {
    return $clock_sources($id)
  }
  set found [list "undriven" ""]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list [$bterm getName] ""]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set found [list [lindex [clock_source [[$inst findITerm CLK] getNet]] 0] [plain [$inst getName]]]
    } elseif {[buffer_like $master_name]} {
      dict set clock_cells [$inst getName] 1
      set found [clock_source [[$inst findITerm A] getNet]]
    } else {
      set found [list "logic [plain [$inst getName]]" ""]
    }
  }
  set clock_sources($id) $found
  return $found
}

proc is_flop {master_name} {
  return [regexp {^(SDF|DFF|DHL|DLL|ASYNC)} $master_name]
}

proc clock_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {CLK clk}} {
      return $iterm
    }
  }
  return ""
}

foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] && ![is_flop [$master getName]] && ![string match ICG* [$master getName]]} continue
  set iterm [clock_iterm $inst]
  if {$iterm ne "" && [$iterm getNet] ne "NULL"} {
    clock_source [$iterm getNet]
  }
}

# CELLS
# Buffers and inverters are told apart by the names that the layout steps give them, and
# one with a name of no known step stops the script.
set repair_pattern {^(rebuffer|load_slew|split|wire|max_length|max_cap|gain)(\d+)$}
set cell_area 0.0
set cell_count 0
set repair_buffers {}
set hold_buffers {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set name [$inst getName]
  set area [area_of $master]
  if {[$master isBlock]} {
    fact macro [plain $name] $master_name $area
    continue
  }
  if {[$master getType] eq "CORE_SPACER"} {
    fact physical [plain $name] $master_name $area fill
    continue
  }
  if {[$master getType] in {CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    fact physical [plain $name] $master_name $area tap
    continue
  }
  set prefix ""
  if {[buffer_like $master_name]} {
    if {[dict exists $clock_cells $name]} {
      set group clock_tree
      regexp {^([A-Za-z]+)} $name -> prefix
    } elseif {[regexp {^hold\d+$} $name]} {
      set group hold
      set prefix hold
      lappend hold_buffers $name
    } elseif {[regexp $repair_pattern $name -> prefix]} {
      set group repair
      lappend repair_buffers $name
    } elseif {[regexp {^(input|output|rx_in_buffer)\d+$} $name -> prefix]} {
      set group port_buffer
    } elseif {[regexp {^(scan_en_chain|scan_en_gates)[\d_]+_buffer$} $name -> prefix]} {
      set group scan_enable
    } elseif {[regexp {^(clkbuf|clkload|cts)} $name -> prefix]} {
      fail "$name ($master_name) is named as a clock buffer and is on no clock net"
    } elseif {[regexp {^remap\d+$} $name]} {
      set group logic
      set prefix remap
    } elseif {[string first . $name] >= 0 || [regexp {^_\d+_$} $name]} {
      set group logic
      set prefix synthesis
    } else {
      fail "cannot classify the buffer $name ($master_name)"
    }
  } elseif {[string match SDF* $master_name]} {
    set group scan_flop
  } elseif {[is_flop $master_name]} {
    set group flop
  } elseif {[string match ICG* $master_name]} {
    set group clock_gate
  } else {
    set group logic
    regexp {^(remap)\d+$} $name -> prefix
  }
  fact cell [plain $name] $master_name $area $group $prefix
  set cell_area [expr {$cell_area + $area}]
  incr cell_count
}

# MASTERS
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    fact master [$master getName] [area_of $master]
  }
}

# BUFFER TREES
# A repair buffer belongs to the net of the first driver above it that is not a buffer or
# inverter, and that net's loads are counted through every buffer and inverter below it.
array set origins {}
proc origin {net} {
  global origins
  set id [$net getId]
  if {[info exists origins($id)]} {
    return $origins($id)
  }
  set found [list none "" $net]
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      set found [list port [$bterm getName] $net]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {[buffer_like [[$inst getMaster] getName]]} {
      set found [origin [[$inst findITerm A] getNet]]
    } else {
      set found [list cell [plain [$inst getName]] $net]
    }
  }
  set origins($id) $found
  return $found
}

array set reaches {}
proc reach {net} {
  global reaches
  set id [$net getId]
  if {[info exists reaches($id)]} {
    return $reaches($id)
  }
  set loads 0
  set outward 0
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "OUTPUT"} {
      incr loads
      set outward 1
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    set output [$inst findITerm Y]
    if {[buffer_like [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
      lassign [reach [$output getNet]] more more_outward
      incr loads $more
      set outward [expr {$outward || $more_outward}]
    } else {
      incr loads
    }
  }
  set reaches($id) [list $loads $outward]
  return $reaches($id)
}

proc late_arrivals {pin} {
  set arrivals {}
  foreach edge {rise fall} {
    set arrival [get_property $pin arrival_max_$edge]
    lappend arrivals [expr {[string is double -strict $arrival] && abs($arrival) < 1e6 ? $arrival : 0.0}]
  }
  return $arrivals
}

proc net_pins {pin} {
  set net [get_nets -quiet -of_objects $pin]
  if {$net eq ""} {
    return {}
  }
  return [get_pins -of_objects $net]
}

proc worst_slew {pins} {
  set worst 0.0
  foreach pin $pins {
    set slew [get_property $pin slew_max]
    if {[string is double -strict $slew] && $slew > $worst} {
      set worst $slew
    }
  }
  return $worst
}

# Unconstrained pins report a huge slack.
proc slack_of {pin property} {
  set slack [get_property $pin $property]
  if {![string is double -strict $slack] || $slack > 1e6} {
    return 1e6
  }
  return $slack
}

if {$role eq "slow"} {
  # SIZE LADDERS
  set ladders [dict create]
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      set name [$master getName]
      if {[regexp {^BUFx\d+f?_ASAP7_75t_(\w+)$} $name -> vt]} {
        set function buffer
      } elseif {[regexp {^(INV|CKINVDC)x\d+_ASAP7_75t_(\w+)$} $name -> - vt]} {
        set function inverter
      } else {
        continue
      }
      if {[get_lib_cells -quiet */$name] eq ""} continue
      dict lappend ladders "$function $vt" [list [area_of $master] $name]
    }
  }
  dict for {key sizes} $ladders {
    dict set ladders $key [lsort -real -index 0 [lsort -dictionary -index 1 $sizes]]
  }

  # SMALLEST SIZE OF EVERY REPAIR BUFFER
  # Each repair buffer is tried at the smaller sizes of its function and threshold, from the
  # smallest up, and takes the first that keeps every slew on its input and output nets
  # within the limit. The buffer is put back before the next one is tried.
  # A slack query after a resize can time every required time again (0.2 s a query on this
  # design), so the slack after a trial is the slack before less the rise in arrival at the
  # output pin. That leaves out the slower slew at the loads, which cost up to 9 ps on 300
  # buffers measured both ways, so the full query is made only within 20 ps of the bar.
  set slew_limit 80.0
  set slack_bar 30.0
  set slack_band 20.0
  set trial_started [clock milliseconds]

  # Slews and slacks before any trial, while every required time is still valid.
  foreach name $repair_buffers {
    set output [get_pins $name/Y]
    set pins [concat [net_pins [get_pins $name/A]] [net_pins $output]]
    set before($name) [list $pins [worst_slew $pins] [slack_of $output slack_max] \
      [list [slack_of $output slack_max_rise] [slack_of $output slack_max_fall]] [late_arrivals $output]]
  }

  set trials 0
  set full_queries 0
  foreach name $repair_buffers {
    set inst [$block findInst $name]
    set master [$inst getMaster]
    set current [$master getName]
    set current_area [area_of $master]
    regexp $repair_pattern $name -> prefix number
    lassign [origin [[$inst findITerm A] getNet]] kind driver root
    lassign [reach $root] loads outward

    # Smaller sizes of the same function and threshold
    set function [expr {[regexp {^(INV|CKINV)} $current] ? "inverter" : "buffer"}]
    regexp {_ASAP7_75t_(\w+)$} $current -> vt
    set candidates {}
    if {[dict exists $ladders "$function $vt"]} {
      foreach size [dict get $ladders "$function $vt"] {
        if {[lindex $size 0] < $current_area - 1e-6} {
          lappend candidates $size
        }
      }
    }

    # Trials
    lassign $before($name) pins slew_before slack_before slacks_before arrivals_before
    set cell [get_cells $name]
    set output [get_pins $name/Y]
    set smallest $current
    set smallest_area $current_area
    set slew_after $slew_before
    set slack_after $slack_before
    set method none
    foreach size $candidates {
      lassign $size area trial
      replace_cell $cell $trial
      incr trials
      set slew [worst_slew $pins]
      if {$slew <= $slew_limit} {
        set smallest $trial
        set smallest_area $area
        set slew_after $slew
        set slack_after 1e6
        foreach slack $slacks_before earlier $arrivals_before later [late_arrivals $output] {
          set slack_after [expr {min($slack_after, $slack - ($later - $earlier))}]
        }
        set method arrival
        if {$slack_after >= $slack_bar && $slack_after < $slack_bar + $slack_band} {
          set slack_after [slack_of $output slack_max]
          set method full
          incr full_queries
        }
        replace_cell $cell $current
        break
      }
      replace_cell $cell $current
    }
    fact repair $name $current $current_area $prefix $number $kind $driver $loads $outward \
      $smallest $smallest_area [format %.2f $slew_before] [format %.2f $slew_after] \
      [format %.2f $slack_before] [format %.2f $slack_after] $method
  }
  set trial_seconds [expr {([clock milliseconds] - $trial_started) / 1000.0}]
  fact trials [llength $repair_buffers] $trials $full_queries [format %.1f $trial_seconds] $slew_limit $slack_bar $slack_band
}

if {$role eq "fast"} {
  # HOLD BUFFER ENDS
  array set ends_below {}
  proc ends_of {net} {
    global ends_below
    set id [$net getId]
    if {[info exists ends_below($id)]} {
      return $ends_below($id)
    }
    set found {}
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port $bterm]
      }
    }
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set output [$inst findITerm Y]
      if {[buffer_like [[$inst getMaster] getName]] && $output ne "NULL" && [$output getNet] ne "NULL"} {
        lappend found {*}[ends_of [$output getNet]]
      } else {
        lappend found [list pin $iterm]
      }
    }
    set ends_below($id) $found
    return $found
  }

  proc clock_of {iterm} {
    if {$iterm eq "" || [$iterm getNet] eq "NULL"} {
      return [list "" "" ""]
    }
    lassign [clock_source [$iterm getNet]] root gate
    return [list $root $gate [$iterm getNet]]
  }

  proc end_kind {iterm} {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set pin_name [[$iterm getMTerm] getName]
    if {[$master isBlock]} {
      return "SRAM pin"
    } elseif {[is_flop [$master getName]]} {
      return "flop $pin_name"
    } elseif {[string match ICG* [$master getName]]} {
      return "clock gate $pin_name"
    }
    return logic
  }

  # Launch and capture of the worst hold path into one end, from one query for each end.
  # An end at logic is timed through that pin and takes the kind of the path's endpoint.
  array set hold_paths {}
  proc hold_path {end} {
    global hold_paths
    lassign $end kind object
    if {[info exists hold_paths($object)]} {
      return $hold_paths($object)
    }
    if {$kind eq "port"} {
      set name [$object getName]
      set end_kind "output port"
      set ends [find_timing_paths -path_delay min -to [get_ports $name]]
    } else {
      set inst [$object getInst]
      set pin_name [[$object getMTerm] getName]
      set name "[plain [$inst getName]]/$pin_name"
      set target [get_pins "[$inst getName]/$pin_name"]
      set end_kind [end_kind $object]
      if {$end_kind eq "logic"} {
        set ends [find_timing_paths -path_delay min -through $target]
      } else {
        set ends [find_timing_paths -path_delay min -to $target]
      }
    }
    set worst ""
    foreach path_end $ends {
      if {$worst eq "" || [get_property $path_end slack] < [get_property $worst slack]} {
        set worst $path_end
      }
    }
    if {$worst eq ""} {
      set hold_paths($object) [list $name $end_kind - - unconstrained 1e6]
      return $hold_paths($object)
    }
    set slack [get_property $worst slack]
    set endpoint [get_property $worst endpoint]
    if {$end_kind eq "logic"} {
      set endpoint_iterm [sta::sta_to_db_pin $endpoint]
      set end_kind [expr {$endpoint_iterm eq "NULL" ? "output port" : "[end_kind $endpoint_iterm] after logic"}]
    }
    set endpoint [get_full_name $endpoint]
    set start [get_property $worst startpoint]
    set capture_pin [get_property $worst endpoint_clock_pin]
    if {[sta::Pin_is_top_level_port $start]} {
      set launch [get_full_name $start]
      set relation "input port"
    } else {
      set launch_inst [[sta::sta_to_db_pin $start] getInst]
      set launch [plain [$launch_inst getName]]
      lassign [clock_of [clock_iterm $launch_inst]] launch_root launch_gate launch_leaf
      if {$kind eq "port" || $capture_pin eq ""} {
        set relation "output port"
      } else {
        lassign [clock_of [sta::sta_to_db_pin $capture_pin]] capture_root capture_gate capture_leaf
        if {$launch_root ne $capture_root} {
          set relation "other clock"
        } elseif {$launch_leaf eq $capture_leaf} {
          set relation "same leaf"
        } elseif {$launch_gate eq $capture_gate && $launch_gate ne ""} {
          set relation "same clock gate"
        } elseif {$launch_gate eq "" && $capture_gate eq ""} {
          set relation "free-running, other leaves"
        } elseif {$launch_gate eq "" || $capture_gate eq ""} {
          set relation "gated and free-running"
        } else {
          set relation "different clock gates"
        }
      }
    }
    set hold_paths($object) [list $endpoint $end_kind $launch [format %.2f $slack] $relation $slack]
    return $hold_paths($object)
  }

  # HOLD BUFFERS
  # A buffer is counted at the end of the worst hold path among the ends below it.
  set hold_started [clock milliseconds]

  # Chains of hold buffers that drive each other
  foreach name $hold_buffers {
    set parent($name) $name
  }
  proc chain_of {name} {
    global parent
    while {$parent($name) ne $name} {
      set parent($name) $parent($parent($name))
      set name $parent($name)
    }
    return $name
  }
  foreach name $hold_buffers {
    set net [[[$block findInst $name] findITerm Y] getNet]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set load [[$iterm getInst] getName]
      if {[$iterm isInputSignal] && [info exists parent($load)]} {
        set parent([chain_of $load]) [chain_of $name]
      }
    }
  }

  foreach name $hold_buffers {
    set inst [$block findInst $name]
    set net [[$inst findITerm Y] getNet]

    # Next hold buffer, when it is the only load
    set next -
    set loads {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} {
        lappend loads [[$iterm getInst] getName]
      }
    }
    if {[llength $loads] == 1 && [llength [$net getBTerms]] == 0 && [info exists parent($loads)]} {
      set next $loads
    }

    set chosen ""
    foreach end [ends_of $net] {
      set path [hold_path $end]
      if {$chosen eq "" || [lindex $path 5] < [lindex $chosen 5]} {
        set chosen $path
      }
    }
    if {$chosen eq ""} {
      fail "hold buffer $name drives nothing"
    }
    lassign $chosen endpoint end_kind launch slack relation
    fact hold $name [[$inst getMaster] getName] [area_of [$inst getMaster]] [chain_of $name] $next \
      $endpoint $end_kind $launch $relation $slack
  }

  # HOLD DELAY CELLS
  # Early delay from A to Y of every BUFx2 hold buffer as each HB cell, averaged by cell.
  proc early_delay {input output} {
    set arrivals {}
    foreach pin [list $input $output] {
      foreach property {arrival_min_rise arrival_min_fall} {
        set arrival [get_property $pin $property]
        if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
          return ""
        }
        lappend arrivals $arrival
      }
    }
    lassign $arrivals input_rise input_fall output_rise output_fall
    return [expr {($output_rise - $input_rise + $output_fall - $input_fall) / 2.0}]
  }
  set delays [dict create]
  foreach name $hold_buffers {
    set current [[[$block findInst $name] getMaster] getName]
    if {![regexp {^BUFx2_ASAP7_75t_(\w+)$} $current -> vt]} continue
    set cell [get_cells $name]
    set input [get_pins $name/A]
    set output [get_pins $name/Y]
    foreach size {BUFx2 HB1xp67 HB2xp67 HB3xp67 HB4xp67} {
      set trial ${size}_ASAP7_75t_$vt
      if {[get_lib_cells -quiet */$trial] eq ""} {
        fail "no Liberty cell $trial"
      }
      replace_cell $cell $trial
      set delay [early_delay $input $output]
      if {$delay ne ""} {
        dict lappend delays $size $delay
      }
    }
    replace_cell $cell $current
  }
  dict for {size values} $delays {
    fact delay $size [format %.3f [expr {[tcl::mathop::+ {*}$values] / [llength $values]}]] [llength $values]
  }
  fact hold_time [format %.1f [expr {([clock milliseconds] - $hold_started) / 1000.0}]]
}

# DESIGN
fact design [file rootname [file tail $layout]] $role [file rootname [file tail [info nameofexecutable]]] $parasitics \
  [format %.4f $cell_area] $cell_count [format %.1f [expr {($loaded - $started) / 1000.0}]] \
  [format %.1f [expr {([clock milliseconds] - $started) / 1000.0}]]
close $facts
puts [format "area_breakdown: %s pass, %d cells, %.4f um2, facts in %s" $role $cell_count $cell_area $::env(BREAKDOWN_FACTS)]

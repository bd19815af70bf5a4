# CLOCK-PATH SLEW
# Every pin of the clock network, from the clock's source through tree buffers, inverters
# and clock gates to the register and SRAM clock pins, against the SDC's limit on clock
# paths (set_max_transition -clock_path), in one mode at one corner, on the parasitics that
# extract_spef.tcl writes with the cuts' resistance.
#
# Inputs: CHECK_LAYOUT (DEF), CHECK_LEFS, CHECK_LIBS (one corner), CHECK_SDC (one mode),
# CHECK_ROLE (slow, typical or fast), CHECK_SPEF, CHECK_LABEL (mode/corner, for the report).
proc fail {message} {
  puts "clock_slew: FAIL: $message"
  exit 1
}

foreach name {CHECK_LAYOUT CHECK_LEFS CHECK_LIBS CHECK_SDC CHECK_ROLE CHECK_SPEF CHECK_LABEL} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_LAYOUT CHECK_SDC CHECK_SPEF} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
set label $::env(CHECK_LABEL)

# LIBRARIES AND LAYOUT
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_LAYOUT)

# CONSTRAINTS OF THE MODE, WITH THE BUILT TREE
set ::SIGNOFF_ROLE $::env(CHECK_ROLE)
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# THE SDC'S CLOCK-PATH LIMITS
# Read back from the constraints as the timer holds them, clock by clock.
close [file tempfile written .sdc]
write_sdc -no_timestamp $written
set limits [dict create]
set handle [open $written]
while {[gets $handle line] >= 0} {
  if {![regexp {^set_max_transition\M} $line]} {
    continue
  }
  if {![regexp {\s-clock_path\M} $line]} {
    continue
  }
  if {![regexp {\s([0-9.eE+-]+)\s+\[get_clocks \{?([^\]\}]+)\}?\]} $line -> value clocks]} {
    close $handle
    fail "unparsed clock-path limit: $line"
  }
  foreach clock $clocks {
    if {![dict exists $limits $clock] || $value < [dict get $limits $clock]} {
      dict set limits $clock $value
    }
  }
}
close $handle
file delete $written

# PARASITICS
read_spef $::env(CHECK_SPEF)

# THE CLOCK NETWORK
# From each clock's sources along the nets: a buffer or an inverter passes the clock on, a
# clock gate passes it from its clock pin; any other cell ends the path at its pin.
proc is_clock_gate {cell} {
  return [string match ICG* [get_property $cell ref_name]]
}

set network [dict create]
foreach clock [all_clocks] {
  set clock_name [get_name $clock]
  if {![dict exists $limits $clock_name]} {
    fail "the SDC sets no clock-path slew limit on $clock_name"
  }
  set queue {}
  foreach source [get_property $clock sources] {
    lappend queue $source
  }
  set seen [dict create]
  while {[llength $queue] > 0} {
    set driver [lindex $queue 0]
    set queue [lrange $queue 1 end]
    set driver_name [get_full_name $driver]
    if {[dict exists $seen $driver_name]} {
      continue
    }
    dict set seen $driver_name 1
    dict set network $driver_name [list $driver $clock_name]
    set net [get_nets -quiet -of_objects $driver]
    if {[llength $net] == 0} {
      # A clock port: its net bears its name.
      set net [get_nets -quiet $driver_name]
    }
    if {[llength $net] == 0} {
      fail "no net at $driver_name on the clock network of $clock_name"
    }
    foreach load [get_pins -quiet -of_objects $net -filter "direction==input"] {
      set load_name [get_full_name $load]
      dict set network $load_name [list $load $clock_name]
      set cell [get_cells -of_objects $load]
      set lib_cell [get_lib_cells -of_objects $cell]
      set passes 0
      if {[get_property $lib_cell is_buffer] || [get_property $lib_cell is_inverter]} {
        set passes 1
      } elseif {[is_clock_gate $cell] && [get_property $load lib_pin_name] eq "CLK"} {
        set passes 1
      }
      if {$passes} {
        foreach out [get_pins -of_objects $cell -filter "direction==output"] {
          lappend queue $out
        }
      }
    }
  }
}
# Every register and SRAM clock pin must lie on the network found.
set missed {}
foreach pin [all_registers -clock_pins] {
  if {![dict exists $network [get_full_name $pin]]} {
    lappend missed [get_full_name $pin]
  }
}
if {[llength $missed] > 0} {
  fail "[llength $missed] register clock pins lie off the clock network found, such as [lindex $missed 0]"
}

# SLEWS AGAINST THE LIMITS
set over {}
set worst 0.0
set worst_pin ""
set worst_limit 0.0
dict for {name entry} $network {
  lassign $entry pin clock_name
  set slew [get_property $pin slew_max]
  if {![string is double -strict $slew]} {
    fail "no slew at $name"
  }
  set limit [dict get $limits $clock_name]
  if {$slew > $worst} {
    set worst $slew
    set worst_pin $name
    set worst_limit $limit
  }
  if {$slew > $limit} {
    lappend over [list $slew $name $limit]
  }
}
set over [lsort -real -decreasing -index 0 $over]

# FIGURES
puts [format "clock_slew %s: %d clock-path pins, worst %.2f ps at %s (limit %.1f), %d over the limit" \
  $label [dict size $network] $worst $worst_pin $worst_limit [llength $over]]
foreach item [lrange $over 0 29] {
  lassign $item slew name limit
  puts [format "  over %s: %s %.2f ps (limit %.1f)" $label $name $slew $limit]
}
if {[llength $over] > 0} {
  fail "$label: [llength $over] clock-path pins over the limit"
}
puts "clock_slew $label: PASS"

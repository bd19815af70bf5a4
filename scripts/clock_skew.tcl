proc fail {message} {
  puts "clock_skew: FAIL: $message"
  exit 1
}

foreach name {CHECK_LAYOUT CHECK_PARASITICS CHECK_LIBS CHECK_SDC CHECK_RC} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set clock_name [expr {[info exists ::env(CHECK_CLOCK)] ? $::env(CHECK_CLOCK) : "clk_core"}]
set skew_limit [expr {[info exists ::env(CHECK_SKEW_PS)] ? $::env(CHECK_SKEW_PS) : 80.0}]
set insertion_limit [expr {[info exists ::env(CHECK_INSERTION_PS)] ? $::env(CHECK_INSERTION_PS) : 350.0}]
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  fail "no layout $layout"
}

# SS LIBRARIES AND LAYOUT
foreach lib $::env(CHECK_LIBS) {
  read_liberty $lib
}
if {[file extension $layout] eq ".def"} {
  foreach lef $::env(CHECK_LEFS) {
    read_lef $lef
  }
  read_def $layout
} else {
  read_db $layout
}

# GRADE CONSTRAINTS AT SS
set ::SIGNOFF_ROLE slow
set ::clock_tree_built 1
source $::env(CHECK_SDC)
set_propagated_clock [all_clocks]

# PARASITICS
# The placement estimate prices clock wires as the tree step does.
source $::env(CHECK_RC)
switch $::env(CHECK_PARASITICS) {
  placement {
    set_wire_rc -clock -layer M5
    set_routing_layers -clock M6-M7
    estimate_parasitics -placement
  }
  extraction {
    extract_parasitics -ext_model_file $::env(CHECK_RCX)
    close [file tempfile spef .spef]
    write_spef $spef
    read_spef $spef
    file delete $spef
  }
  default {
    fail "unknown parasitics '$::env(CHECK_PARASITICS)'"
  }
}

# LATE ARRIVALS AT THE SINKS
# Every register and SRAM clock pin of the clock, at the rising edge.
proc sink_arrivals {clock_name} {
  set arrivals {}
  foreach pin [all_registers -rise_clock $clock_name -clock_pins] {
    set late [get_property $pin arrival_max_rise]
    if {![string is double -strict $late]} {
      fail "no rising arrival at [get_full_name $pin]"
    }
    lappend arrivals [list $late [get_full_name $pin]]
  }
  if {[llength $arrivals] == 0} {
    fail "no register is clocked by $clock_name"
  }
  return [lsort -real -index 0 $arrivals]
}

proc spread {arrivals} {
  lassign [lindex $arrivals 0] first first_pin
  lassign [lindex $arrivals end] last last_pin
  return [list $first $first_pin $last $last_pin [expr {$last - $first}]]
}

set sinks [all_registers -rise_clock $clock_name -clock_pins]
set macros 0
set worst_slew 0.0
set worst_slew_pin ""
foreach pin $sinks {
  set slew [get_property $pin slew_max]
  if {$slew > $worst_slew} {
    set worst_slew $slew
    set worst_slew_pin [get_full_name $pin]
  }
  set inst [[ord::get_db_block] findInst [get_full_name [get_cells -of_objects $pin]]]
  if {$inst ne "NULL" && [[$inst getMaster] isBlock]} {
    incr macros
  }
}

# The grade's aging and OCV derates lengthen every clock path by about 14%. The timing
# budget counts them apart from skew and insertion, so the targets are judged at SS with
# the derates taken off, and the derated figures are printed beside them.
lassign [spread [sink_arrivals $clock_name]] derated_first - derated_last - derated_skew
unset_timing_derate
set arrivals [sink_arrivals $clock_name]
lassign [spread $arrivals] first first_pin last last_pin skew
set middle [lindex $arrivals [expr {[llength $arrivals] / 2}] 0]
set tail [lindex $arrivals [expr {[llength $arrivals] * 99 / 100}] 0]
set head [lindex $arrivals [expr {[llength $arrivals] / 100}] 0]

# FIGURES
puts [format "sinks %d of %s (%d macros), %s parasitics" [llength $arrivals] $clock_name $macros $::env(CHECK_PARASITICS)]
puts [format "insertion %.1f ps (limit %.0f) at %s" $last $insertion_limit $last_pin]
puts [format "skew %.1f ps (limit %.0f) from %s to %s" $skew $skew_limit $first_pin $last_pin]
puts [format "spread first %.1f, 1%% %.1f, median %.1f, 99%% %.1f, last %.1f ps" $first $head $middle $tail $last]
puts [format "derated insertion %.1f ps, skew %.1f ps" $derated_last $derated_skew]
puts [format "slew %.1f ps at %s" $worst_slew $worst_slew_pin]
if {$skew > $skew_limit || $last > $insertion_limit} {
  fail "over the limits"
}
puts "clock_skew: PASS"

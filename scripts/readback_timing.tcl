proc fail {message} {
  puts "readback_timing: FAIL: $message"
  exit 1
}

# The timer's output of a command, with its errors raised.
proc captured {args} {
  sta::redirect_string_begin
  set code [catch {uplevel 1 $args} result]
  set text [sta::redirect_string_end]
  puts $text
  if {$code} {
    fail $result
  }
  return $text
}

proc warnings {text} {
  return [regexp -all -line {^Warning} $text]
}

if {[catch {
  foreach name {READBACK_LIBS READBACK_NETLIST READBACK_SDC READBACK_SPEF READBACK_ROLE} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }

  # KIT LIBRARIES AND NETLIST
  foreach lib $::env(READBACK_LIBS) {
    read_liberty $lib
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design rrg

  # CONSTRAINTS
  # A name that matches nothing is only a warning in the timer, so every warning fails here.
  set ::SIGNOFF_ROLE $::env(READBACK_ROLE)
  set text [captured read_sdc $::env(READBACK_SDC)]
  if {[warnings $text] > 0} {
    fail "[warnings $text] warnings reading $::env(READBACK_SDC)"
  }
  set clocks [llength [all_clocks]]
  if {$clocks == 0} {
    fail "$::env(READBACK_SDC) defines no clock"
  }

  # PARASITICS
  set text [captured read_spef $::env(READBACK_SPEF)]
  if {[warnings $text] > 0} {
    fail "[warnings $text] warnings reading $::env(READBACK_SPEF)"
  }
  # The extraction leaves out nets with a driver and no load, such as the unused carry of an adder.
  set text [captured report_parasitic_annotation -report_unannotated]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*?)Found (\d+) partially unannotated drivers} $text -> \
         unannotated listed partial]} {
    fail "no annotation counts in the parasitics report"
  }
  set loaded {}
  foreach name [split [string trim $listed] "\n"] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set pin [get_pins $name]
    if {[llength $pin] != 1} {
      fail "unannotated driver $name is not found"
    }
    set net [get_nets -of_objects $pin]
    if {$net ni {"" NULL} && [llength [get_pins -of_objects $net]] + [llength [get_ports -of_objects $net]] > 1} {
      lappend loaded $name
    }
  }
  if {[llength $loaded] > 0 || $partial > 0} {
    fail "[llength $loaded] loaded drivers unannotated (first [lindex $loaded 0]) and $partial partially,\
      with $::env(READBACK_SPEF)"
  }
  puts "readback_timing: $unannotated drivers without parasitics, none of them loaded"

  # WORST PATHS
  foreach side {max min} {
    captured report_checks -path_delay $side -digits 1
    set text [captured report_worst_slack -$side -digits 1]
    if {![regexp {worst slack (?:max |min )?(-?[0-9.]+)} $text -> slack]} {
      fail "no $side path reported"
    }
    puts "readback_timing: worst $side slack $slack ps"
  }
} message]} {
  fail $message
}
puts "readback_timing: PASS ($clocks clocks, every loaded driver annotated)"

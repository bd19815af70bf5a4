proc fail {message} {
  puts "readback_netlist: FAIL: $message"
  exit 1
}

if {[catch {
  foreach name {READBACK_LEFS READBACK_NETLIST READBACK_DEF} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }

  # PLACED COMPONENTS OF THE LAYOUT
  set components ""
  set def [open $::env(READBACK_DEF)]
  while {[gets $def line] >= 0} {
    if {[regexp {^COMPONENTS\s+(\d+)\s*;} $line -> components]} {
      break
    }
  }
  close $def
  if {$components eq ""} {
    fail "no COMPONENTS section in $::env(READBACK_DEF)"
  }

  # NETLIST ON THE LIBRARY ABSTRACTS
  # Taps, fill and decaps have no timing view, so the netlist is linked to the LEF masters alone.
  foreach lef $::env(READBACK_LEFS) {
    read_lef $lef
  }
  read_verilog $::env(READBACK_NETLIST)
  link_design rrg
  set instances [llength [[ord::get_db_block] getInsts]]
  if {$instances != $components} {
    fail "the netlist has $instances instances and the layout $components components"
  }
} message]} {
  fail $message
}
puts "readback_netlist: PASS ($instances instances, as in the layout)"

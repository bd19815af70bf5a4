proc fail {message} {
  puts "readback_liberty: FAIL: $message"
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

if {[catch {
  foreach name {READBACK_LIBERTY READBACK_NETLIST READBACK_WORK} {
    if {![info exists ::env($name)] || $::env($name) eq ""} {
      fail "$name is not set"
    }
  }

  # PORTS OF THE NETLIST
  # The declarations stand ahead of the first wire.
  set ports {}
  set bits 0
  set netlist [open $::env(READBACK_NETLIST)]
  while {[gets $netlist line] >= 0} {
    if {[regexp {^\s*(wire|assign)\s} $line]} {
      break
    }
    if {[regexp {^\s*(input|output|inout)\s+(?:\[(\d+):(\d+)\]\s+)?([^\s;]+)\s*;} $line -> direction msb lsb name]} {
      lappend ports [list $direction $msb $lsb $name]
      incr bits [expr {$msb eq "" ? 1 : abs($msb - $lsb) + 1}]
    }
  }
  close $netlist
  if {$bits == 0} {
    fail "no port declarations in $::env(READBACK_NETLIST)"
  }

  # WRAPPER AROUND THE BLOCK
  set wrapper [file join $::env(READBACK_WORK) [file rootname [file tail $::env(READBACK_LIBERTY)]]_wrapper.v]
  set file [open $wrapper w]
  puts $file "module rrg_wrapper ([join [lmap port $ports { lindex $port 3 }] {, }]);"
  foreach port $ports {
    lassign $port direction msb lsb name
    puts $file "  $direction [expr {$msb eq "" ? "" : "\[$msb:$lsb\] "}]$name;"
  }
  puts $file "  rrg u_rrg ([join [lmap port $ports { string cat ".[lindex $port 3]([lindex $port 3])" }] {, }]);"
  puts $file "endmodule"
  close $file

  # LIBERTY VIEW
  # Every port bit of the netlist must find its pin on the cell.
  read_liberty $::env(READBACK_LIBERTY)
  read_verilog $wrapper
  set text [captured link_design rrg_wrapper]
  if {[regexp -all -line {^Warning} $text] > 0} {
    fail "linking the wrapper gave warnings"
  }
  set pins [llength [get_pins u_rrg/*]]
  if {$pins != $bits} {
    fail "the cell has $pins pins for the netlist's $bits port bits"
  }

  # ONE PATH EACH WAY
  # The core clock at its functional period and every other port timed to it. With no external
  # delay, the hold arcs show the clock insertion inside the block as negative slack.
  create_clock -name clk_core -period 1176 [get_ports clk_core]
  set_propagated_clock [all_clocks]
  set data_inputs {}
  foreach port [all_inputs] {
    if {![string match clk_* [get_full_name $port]]} {
      lappend data_inputs $port
    }
  }
  set_input_delay 0 -clock clk_core $data_inputs
  set_output_delay 0 -clock clk_core [all_outputs]
  foreach side {max min} {
    set text [captured report_checks -path_delay $side -digits 1]
    if {![regexp -line {^\s*(-?[0-9.]+)\s+slack \((MET|VIOLATED)\)} $text -> slack verdict]} {
      fail "no $side path through the cell"
    }
    puts "readback_liberty: $side path through the cell, slack $slack ps at zero external delay"
  }
} message]} {
  fail $message
}
puts "readback_liberty: PASS ($pins pins)"

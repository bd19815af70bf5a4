# EXTRACTION WITH THE CUTS' RESISTANCE
# The routed DEF extracted with the kit's rules, every via layer given the kit's cut
# resistance first, since the rules alone leave the vias at zero ohms. The own checks of
# slews on clock paths read the SPEF that it writes.
#
# Inputs: CHECK_LAYOUT (DEF), CHECK_LEFS, CHECK_RC (the kit's layer and via resistances),
# CHECK_RCX (extraction rules), CHECK_SPEF (the SPEF to write).
proc fail {message} {
  puts "extract_spef: FAIL: $message"
  exit 1
}

foreach name {CHECK_LAYOUT CHECK_LEFS CHECK_RC CHECK_RCX CHECK_SPEF} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
foreach name {CHECK_LAYOUT CHECK_RC CHECK_RCX} {
  if {![file exists $::env($name)]} {
    fail "no file $::env($name) ($name)"
  }
}
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}
read_def $::env(CHECK_LAYOUT)

# The kit gives each cut's resistance in kilohms, as set_layer_rc -via lines.
set cuts 0
set handle [open $::env(CHECK_RC)]
while {[gets $handle line] >= 0} {
  if {[regexp {^\s*set_layer_rc\s+-via\s+(\S+)\s+-resistance\s+(\S+)} $line -> via kohm]} {
    set layer [[ord::get_db_tech] findLayer $via]
    if {$layer eq "NULL"} {
      fail "no cut layer $via in the technology"
    }
    $layer setResistance [expr {$kohm * 1000.0}]
    incr cuts
  }
}
close $handle
if {$cuts == 0} {
  fail "no via resistance in $::env(CHECK_RC)"
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(CHECK_RCX)
file mkdir [file dirname $::env(CHECK_SPEF)]
write_spef $::env(CHECK_SPEF)
puts "extract_spef: $cuts cut layers, wrote $::env(CHECK_SPEF)"

proc fail {message} {
  puts "slvt_share: FAIL: $message"
  exit 1
}

foreach name {CHECK_LAYOUT CHECK_LIBS} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name is not set"
  }
}
set limit [expr {[info exists ::env(CHECK_SLVT_SHARE)] ? $::env(CHECK_SLVT_SHARE) : 0.25}]
set layout $::env(CHECK_LAYOUT)
if {![file exists $layout]} {
  fail "no layout $layout"
}

# LIBRARIES AND LAYOUT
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

# THRESHOLD OF EACH LIBRARY CELL
# The threshold is that of the Liberty library a cell comes from. Cells without an
# output (taps, fill, decap) and macros are not counted.
set flavor [dict create]
foreach lib [get_libs *] {
  set lib_name [get_name $lib]
  regexp {_(SLVT|LVT|RVT|SRAM)_} $lib_name -> vt
  foreach cell [get_lib_cells $lib_name/*] {
    set has_output 0
    foreach port [get_lib_pins -of_objects $cell] {
      if {[get_property $port direction] eq "output"} {
        set has_output 1
        break
      }
    }
    if {$has_output && [info exists vt]} {
      dict set flavor [get_name $cell] $vt
    }
  }
  unset -nocomplain vt
}

# COUNT
set counts [dict create SLVT 0 LVT 0 RVT 0 SRAM 0]
set total 0
set unknown {}
foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] in {CORE_SPACER CORE_WELLTAP ENDCAP ENDCAP_PRE ENDCAP_POST}} {
    continue
  }
  set name [$master getName]
  if {![dict exists $flavor $name]} {
    if {[llength [get_lib_cells -quiet */$name]] == 0} {
      lappend unknown $name
    }
    continue
  }
  dict incr counts [dict get $flavor $name]
  incr total
}
if {[llength $unknown] > 0} {
  fail "cells without a Liberty view: [lsort -unique $unknown]"
}
if {$total == 0} {
  fail "no standard cell in $layout"
}

set share [expr {double([dict get $counts SLVT]) / $total}]
puts [format "cells %d: LVT %d, RVT %d, SLVT %d" $total [dict get $counts LVT] [dict get $counts RVT] [dict get $counts SLVT]]
puts [format "slvt share %.1f %% (limit %.0f %%)" [expr {100 * $share}] [expr {100 * $limit}]]
if {$share > $limit} {
  fail "too many SLVT cells"
}
puts "slvt_share: PASS"

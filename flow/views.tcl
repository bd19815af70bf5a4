# LIBRARIES OF ONE CORNER
# Each corner is written in a session of its own, because a session with several corners
# loaded gave the fast view the slow clock-to-output.
foreach lib $::env(VIEW_LIBS) {
  read_liberty $lib
}
read_db $::env(VIEW_DB)

# CONSTRAINTS AND PARASITICS
# The grade settings follow the corner's role, as in sign-off. The timing model counts a port's
# driving cell into every arc, so VIEW_SDC should set none.
set ::SIGNOFF_ROLE $::env(VIEW_ROLE)
set ::clock_tree_built 1
source $::env(VIEW_SDC)
read_spef $::env(VIEW_SPEF)

# TIMING VIEW
write_timing_model -library_name rrg_$::env(VIEW_CORNER) $::env(VIEW_OUT)/rrg_$::env(VIEW_CORNER).lib

# ABSTRACT
# The abstract does not depend on the corner, so it is written with the slow view. M1 to M7 are
# blocked over the whole block. M8 and M9 hold only the supply mesh, so their straps are given as
# the VDD and VSS pins and nothing else is blocked there.
if {$::env(VIEW_ROLE) eq "slow"} {
  set abstract $::env(VIEW_OUT)/rrg.lef
  write_abstract_lef -bloat_occupied_layers $abstract.raw

  # M8 straps of each supply net
  set block [ord::get_db_block]
  set micron [$block getDbUnitsPerMicron]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      continue
    }
    set straps([$net getName]) {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia] || [[$box getTechLayer] getName] ne "M8"} {
          continue
        }
        lappend straps([$net getName]) [format "        RECT  %.3f %.3f %.3f %.3f ;" \
          [expr {double([$box xMin]) / $micron}] [expr {double([$box yMin]) / $micron}] \
          [expr {double([$box xMax]) / $micron}] [expr {double([$box yMax]) / $micron}]]
      }
    }
    if {[llength $straps([$net getName])] == 0} {
      error "supply net [$net getName] has no M8 strap"
    }
  }

  # supply pins and obstructions rewritten
  set blocked {M1 M2 M3 M4 M5 M6 M7}
  set source [open $abstract.raw]
  set target [open $abstract w]
  set pin ""
  set in_obstruction 0
  set keep 1
  foreach line [split [string trimright [read $source] "\n"] "\n"] {
    set words [string map {";" ""} [string trim $line]]
    if {[lindex $words 0] eq "PIN"} {
      set pin [lindex $words 1]
    } elseif {$words eq "END $pin"} {
      set pin ""
    } elseif {$words eq "OBS"} {
      set in_obstruction 1
    } elseif {$in_obstruction && $words eq "END"} {
      set in_obstruction 0
      set keep 1
    } elseif {$in_obstruction && [lindex $words 0] eq "LAYER"} {
      set keep [expr {[lindex $words 1] in $blocked}]
    }
    if {$keep} {
      puts $target $line
    }
    if {$words eq "PORT" && [info exists straps($pin)]} {
      puts $target "      LAYER M8 ;"
      puts $target [join $straps($pin) "\n"]
      unset straps($pin)
    }
  }
  close $source
  close $target
  if {[array size straps] > 0} {
    error "no PORT in the abstract for [array names straps]"
  }
  file delete $abstract.raw
}

# SLOW AND FAST CORNERS
# Port budgets count from a register clock pin near the mean clock arrival, and with both corners
# loaded the pin is chosen nearest the mean at each of them.
define_corners slow fast
foreach lib $::env(VIEW_SLOW_LIBS) {
  read_liberty -corner slow $lib
}
foreach lib $::env(VIEW_FAST_LIBS) {
  read_liberty -corner fast $lib
}
read_db $::env(VIEW_DB)
read_spef -corner slow $::env(VIEW_SLOW_SPEF)
read_spef -corner fast $::env(VIEW_FAST_SPEF)

# CONSTRAINTS OF THE MODE AT EACH ROLE
# Only the grade derates depend on the role, so the slow role's constraints are written whole and
# the grade is then applied again for the fast role.
set ::clock_tree_built 1
set ::SIGNOFF_ROLE slow
source $::env(VIEW_MODE_SDC)
close [file tempfile slow_sdc .sdc]
write_sdc -digits 4 $slow_sdc

set ::SIGNOFF_ROLE fast
source $::env(VIEW_GRADE)
close [file tempfile fast_sdc .sdc]
write_sdc -digits 4 $fast_sdc

# SPLIT INTO COMMON LINES AND DERATES
# The writer's own comments go, since they name the slow libraries only. It also ties each driving
# cell to the slow library by name, which the fast corner lacks, so that name goes too.
foreach role {slow fast} {
  set file [open [set ${role}_sdc]]
  set common($role) {}
  set derates($role) {}
  foreach line [split [read $file] "\n"] {
    if {[string match "#*" $line] || $line eq ""} {
      continue
    }
    if {[string match "set_driving_cell *" $line]} {
      regsub { -library \S+} $line "" line
    }
    if {[string match "set_timing_derate *" $line]} {
      if {[llength $derates($role)] == 0} {
        lappend common($role) "GRADE"
      }
      # the SRAM views are loaded at both corners, so their derates come twice
      if {$line ni $derates($role)} {
        lappend derates($role) $line
      }
    } else {
      lappend common($role) $line
    }
  }
  close $file
}
if {$common(slow) ne $common(fast)} {
  error "the fast role changed more than the derates of $::env(VIEW_MODE_SDC)"
}
if {[llength $derates(slow)] == 0 || [llength $derates(slow)] != [llength $derates(fast)]} {
  error "derates of the slow and fast roles do not pair up"
}

# FLAT FILE
# Times in ps and loads in fF, as in the kit's Liberty.
set flat {}
lappend flat "set_units -time ps -capacitance fF"
foreach line $common(slow) {
  if {$line ne "GRADE"} {
    lappend flat $line
    continue
  }
  lappend flat "# GRADE" \
    "# The derates follow SIGNOFF_ROLE, which sign-off sets for each corner. Without it the SS ones hold." \
    "if \{\[info exists ::SIGNOFF_ROLE\] && \$::SIGNOFF_ROLE ne \"slow\"\} \{"
  foreach derate $derates(fast) {
    lappend flat "    $derate"
  }
  lappend flat "\} else \{"
  foreach derate $derates(slow) {
    lappend flat "    $derate"
  }
  lappend flat "\}"
}
set file [open $::env(VIEW_OUT) w]
puts $file [join $flat "\n"]
close $file

# VIEW CONSTRAINTS
# The timing model counts a port's driving cell into every arc, so the Liberty views are written
# from a copy without them.
set drivers 0
set file [open $::env(VIEW_OUT_UNDRIVEN) w]
foreach line $flat {
  if {[string match "set_driving_cell *" $line]} {
    if {[string index $line end] eq "\\"} {
      error "a driving cell continues over more than one line"
    }
    incr drivers
    continue
  }
  puts $file $line
}
close $file
if {$drivers == 0} {
  error "no driving cell found in $::env(VIEW_OUT)"
}
file delete $slow_sdc $fast_sdc
puts "flat constraints: [llength $flat] lines, $drivers driving cells left out of the view copy"

if {![info exists ::env(LAYOUTS)] || ![info exists ::env(OUT_DIR)]} {
  puts "stage_instances: FAIL: LAYOUTS and OUT_DIR must be set"
  exit 1
}
file mkdir $::env(OUT_DIR)

foreach layout $::env(LAYOUTS) {
  if {![file exists $layout]} {
    puts "stage_instances: FAIL: no database $layout"
    exit 1
  }
  # The stage databases are read by the tool that wrote them, since their schema is newer than that of the
  # open layout tool.
  read_db $layout
  set block [ord::get_db_block]
  set path [file join $::env(OUT_DIR) [file rootname [file tail $layout]].txt]
  set stream [open $path w]
  set count 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isFiller]} {
      continue
    }
    puts $stream "[$inst getName] [[$inst getMaster] getName]"
    incr count
  }
  close $stream
  if {$count == 0} {
    puts "stage_instances: FAIL: $layout holds no instance"
    exit 1
  }
  puts "$path: $count instances"
  odb::dbChip_destroy [$block getChip]
}

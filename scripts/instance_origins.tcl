# Placed instances of each layout named in LAYOUTS, by origin, from the names that each
# stage gives the cells it adds. Fillers are not placed instances and are left out.
foreach lef $::env(CHECK_LEFS) {
  read_lef $lef
}

set origins {
  taps_and_endcaps    {^(TAP_TAPCELL_ROW_|PHY_EDGE_ROW_)}
  port_buffers        {^(input|output|rx_in_buffer|port_buffer)[0-9]}
  scan_enable_tree    {^scan_en_(chain|gates_)}
  clock_tree          {^clkbuf_}
  hold_buffers        {^hold[0-9]}
  repair_buffers      {^(rebuffer|load_slew|split|wire|max_length|max_cap|gain)[0-9]}
  rebuilt_cones       {^remap[0-9]}
}

proc origin_of {name} {
  global origins
  foreach {origin pattern} $origins {
    if {[regexp $pattern $name]} {
      return $origin
    }
  }
  if {[regexp {^(u_|_[0-9]+_(_[0-9]+)?$)} $name]} {
    return synthesized
  }
  return unknown
}

set failed 0
foreach layout $::env(LAYOUTS) {
  if {![file exists $layout]} {
    puts "instance_origins: FAIL: no layout $layout"
    exit 1
  }
  if {[string match *.odb $layout]} {
    read_db $layout
  } else {
    read_def $layout
  }
  set block [ord::get_db_block]
  set counts [dict create]
  foreach origin [concat [dict keys $origins] synthesized unknown] {
    dict set counts $origin 0
  }
  set flops 0
  set clock_gates 0
  set flop_inverters 0
  set fillers 0
  set unknown {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
      continue
    }
    if {[$master isFiller] || [string match FILLER* [$inst getName]]} {
      incr fillers
      continue
    }
    set origin [origin_of [$inst getName]]
    dict incr counts $origin
    if {$origin eq "unknown"} {
      lappend unknown [$inst getName]
    }
    if {$origin ne "synthesized"} {
      continue
    }
    if {[string match ICG* [$master getName]]} {
      incr clock_gates
    } elseif {[$master isSequential]} {
      incr flops
    } elseif {[string match INV* [$master getName]]} {
      # An inverter whose input comes straight from a flop's only output, QN.
      set input [$inst findITerm A]
      set net [expr {$input eq "NULL" ? "NULL" : [$input getNet]}]
      if {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
          if {[$iterm isOutputSignal] && [[[$iterm getInst] getMaster] isSequential]
              && ![string match ICG* [[[$iterm getInst] getMaster] getName]]} {
            incr flop_inverters
            break
          }
        }
      }
    }
  }
  set total 0
  dict for {origin count} $counts {
    incr total $count
  }
  puts "layout $layout"
  puts [format "  %-22s %7d" placed_instances $total]
  dict for {origin count} $counts {
    puts [format "  %-22s %7d" $origin $count]
  }
  puts [format "  %-22s %7d   (of the synthesized cells)" flops $flops]
  puts [format "  %-22s %7d   (of the synthesized cells)" clock_gates $clock_gates]
  puts [format "  %-22s %7d   (of the synthesized cells)" flop_output_inverters $flop_inverters]
  puts [format "  %-22s %7d   (not placed instances)" fillers $fillers]
  if {[llength $unknown] > 0} {
    puts "instance_origins: FAIL: [llength $unknown] instances of no known origin, such as [join [lrange $unknown 0 4] {, }]"
    set failed 1
  }
  odb::dbChip_destroy [$block getChip]
}
if {$failed} {
  exit 1
}
puts "instance_origins: PASS"

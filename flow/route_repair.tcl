source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_stage route
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# extracted parasitics of the routed wires, for both corners
proc extract {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# master, location and nets by pin of every instance, to find what a repair touched
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getId]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort -stride 2 -index 0 $nets]]
}

proc snapshot {} {
  set state {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getId] [instance_state $inst]
  }
  return $state
}

# outline, and pin shapes and obstructions on routing and cut layers, of a master in its own coordinates; a
# shape on no layer, or on a via, counts by itself
proc layer_shape {name box} {
  set layer [$box getTechLayer]
  if {$layer eq "NULL"} {
    return [list [list $name via [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
  }
  if {[$layer getType] ni {ROUTING CUT}} {
    return {}
  }
  return [list [list $name [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]]
}

proc master_shapes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    lappend boxes {*}[layer_shape obs $box]
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend boxes {*}[layer_shape [$mterm getName] $box]
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $boxes]]
}

# Two masters with the same outline, pin shapes and obstructions on the routing and cut layers, such as the
# kit's Vt variants of one cell, which differ only in their implant layers: the wires at an instance stay
# valid when one is swapped for the other.
proc same_layout {name_a name_b} {
  if {$name_a eq $name_b} {
    return 1
  }
  set db [ord::get_db]
  return [expr {[master_shapes [$db findMaster $name_a]] eq [master_shapes [$db findMaster $name_b]]}]
}

# The signal nets at every instance that a repair added or moved, or whose pins changed nets or whose master
# changed for one of another layout. In run J6 the first round resized 946 cells, 744 of them by Vt alone, and
# all 17,191 nets of the added, changed and moved cells were routed again until the router ran out of memory.
proc touched_nets {before} {
  set nets {}
  foreach inst [[ord::get_db_block] getInsts] {
    set id [$inst getId]
    set now [instance_state $inst]
    if {[dict exists $before $id]} {
      set was [dict get $before $id]
      if {[lrange $was 1 end] eq [lrange $now 1 end] && [same_layout [lindex $was 0] [lindex $now 0]]} {
        continue
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set nets [$net getId] $net
      }
    }
  }
  return [dict values $nets]
}

# Each round extracts, repairs slew, capacitance, setup and hold, legalizes, and routes again only the nets
# whose cells were added, resized or moved. The rounds stop when setup and hold no longer gain.
remove_fillers
source $::env(FLOW_DIR)/routing.tcl
source $::env(FLOW_DIR)/route_retry.tcl

# The signal nets at the route stage's last violations are routed again in the first round with the changed
# nets. In run J5 such a violation, a signal wire beside the M3 landing of a rail-to-strap via stack, stood
# through twenty rounds of the full router; a second search with every other wire fixed can find another way.
set file [open $reports/route_drc.txt]
set line [string trim [read $file]]
close $file
if {![regexp {^detailed route: ([0-9]+) violations$} $line -> violations_before]} {
  error "route_repair: $reports/route_drc.txt gives no count: $line"
}
set stuck {}
if {$violations_before > 0} {
  set stuck [marker_nets $reports/route_drc.rpt]
}
puts "route_repair: the route stage left $violations_before violations on [llength $stuck] signal nets"
set routed 0
set rounds 3
set last ""
for {set round 1} {$round <= $rounds} {incr round} {
  extract $build/route_repair.spef
  write_slack route_repair_${round}_before
  set slack [list [sta::worst_slack_cmd max] [sta::worst_slack_cmd min] [sta::total_negative_slack_cmd max]]
  if {$last ne "" && [lindex $slack 0] <= [lindex $last 0] + 1e-12 && [lindex $slack 1] <= [lindex $last 1] + 1e-12} {
    puts "route_repair: round $round gains nothing, stopping"
    break
  }
  set last $slack

  set before [snapshot]
  global_route -start_incremental
  repair_design
  repair_timing -setup -repair_tns 0
  repair_timing -hold -hold_margin 5
  detailed_placement
  set nets [touched_nets $before]
  if {$round == 1} {
    foreach net $stuck {
      if {[lsearch -exact $nets $net] < 0} {
        lappend nets $net
      }
    }
  }
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  # Without -allow_congestion the first run of this stage (J6) was still in the router's rounds for the changed
  # nets after 55 minutes, with no output, and was stopped; with it, the second run left them within 20 minutes.
  global_route -end_incremental -allow_congestion
  global_connect
  puts "route_repair: round $round reroutes [llength $nets] nets"
  if {[llength $nets] == 0} {
    break
  }
  route_changed $reports/route_repair_drc.rpt
  set routed 1
}

# Then the signal nets at the violations left are routed again on their own, at most three times, while the
# count falls. A violation between supply nets alone is left to the report.
if {$routed} {
  set violations [drt::detailed_route_num_drvs]
  for {set try 1} {$try <= 3 && $violations > 0} {incr try} {
    set nets [marker_nets $reports/route_repair_drc.rpt]
    if {[llength $nets] == 0} {
      break
    }
    foreach net $nets {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
    puts "route_repair: $violations violations left, [llength $nets] signal nets routed again (try $try)"
    route_changed $reports/route_repair_drc.rpt
    set now [drt::detailed_route_num_drvs]
    if {$now >= $violations} {
      set violations $now
      break
    }
    set violations $now
  }
} else {
  # no net was routed again, so the route stage's count stands
  set violations $violations_before
}
set file [open $reports/route_repair_drc.txt w]
puts $file "detailed route after repair: $violations violations"
close $file
check_antennas -report_file $reports/route_repair_antennas.txt

write_db $build/route_repair.odb

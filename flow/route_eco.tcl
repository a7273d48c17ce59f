source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/route_resume.tcl
set ::clock_tree_built 1
read_stage route_repair
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# The timing ECO on the routed database: the setup and hold misses that the repair stage's Vt swaps leave are
# repaired on the extracted parasitics with hold buffers and cell sizing, the new and resized cells are
# legalized with every other cell held, and only the nets at cells that were added, resized to another
# layout or moved lose their wires and are routed again. The repair stage itself routes nothing, since a
# repair of thousands of nets did not fit the machine (R4); this stage stops before routing if it touched
# more nets than the limit below.
set max_touched_nets 2000

remove_fillers
source $::env(FLOW_DIR)/routing.tcl
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
write_spef $build/route_eco_before.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/route_eco_before.spef
}
write_slack route_eco_before

# master, location, orientation and nets by pin of every instance
proc instance_state {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend nets [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getId]}]
  }
  return [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [lsort -stride 2 -index 0 $nets]]
}

# Two masters of the same outline and pin and obstruction shapes on the routing and cut layers, such as the
# kit's Vt variants of one cell: the wires at an instance stay valid when one is swapped for the other.
proc master_shapes {master} {
  set boxes {}
  foreach box [$master getObstructions] {
    set layer [$box getTechLayer]
    if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
      lappend boxes [list obs [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
  foreach mterm [$master getMTerms] {
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        set layer [$box getTechLayer]
        if {$layer ne "NULL" && [$layer getType] in {ROUTING CUT}} {
          lappend boxes [list [$mterm getName] [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  return [list [$master getWidth] [$master getHeight] [lsort $boxes]]
}

proc same_layout {name_a name_b} {
  if {$name_a eq $name_b} {
    return 1
  }
  set db [ord::get_db]
  return [expr {[master_shapes [$db findMaster $name_a]] eq [master_shapes [$db findMaster $name_b]]}]
}

set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getId] [instance_state $inst]
}

# Hold first, with the stage's usual 5 ps margin, then setup by sizing and Vt; no buffering for setup, no
# cloning and no pin swaps, which would move or rewire more of the routed block.
global_route -start_incremental
repair_timing -hold -hold_margin 5 -max_buffer_percent 1
repair_timing -setup -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering -skip_buffer_removal

# Cells that the repair left in place and of the same layout are held, rewired ones too, while the new and
# resized ones are legalized.
set held {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $before $id] && [lrange [dict get $before $id] 1 2] eq [lrange [instance_state $inst] 1 2]
      && [same_layout [lindex [dict get $before $id] 0] [[$inst getMaster] getName]]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend held $inst
  }
}
detailed_placement
foreach inst $held {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# the signal nets at every cell that is new, moved, rewired or of another layout; their wires are destroyed
set touched {}
set counts [dict create added 0 moved 0 resized 0 rewired 0]
foreach inst [$block getInsts] {
  set id [$inst getId]
  set now [instance_state $inst]
  if {![dict exists $before $id]} {
    dict incr counts added
  } else {
    set was [dict get $before $id]
    if {[lrange $was 1 2] ne [lrange $now 1 2]} {
      dict incr counts moved
    } elseif {![same_layout [lindex $was 0] [lindex $now 0]]} {
      dict incr counts resized
    } elseif {[lindex $was 3] ne [lindex $now 3]} {
      dict incr counts rewired
    } else {
      continue
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && [$net getSigType] ni {POWER GROUND}} {
      dict set touched [$net getId] $net
    }
  }
}
foreach net [dict values $touched] {
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
}

# Signal nets without wires: the touched ones, and those at cells that the resizer swapped for a Vt variant,
# whose wires it destroys (run R7).
proc unrouted_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}
set to_route [llength [unrouted_nets]]
set summary "cells added [dict get $counts added], moved [dict get $counts moved], resized to another layout\
  [dict get $counts resized], rewired [dict get $counts rewired]; [dict size $touched] nets touched, $to_route to route again"
puts "route_eco: $summary"
if {$to_route > $max_touched_nets} {
  error "route_eco: $to_route nets to route again, over the stage's limit of $max_touched_nets"
}
global_route -end_incremental -congestion_report_file $reports/route_eco_congestion.rpt

route_changed $reports/route_eco_drc.rpt
set violations [drt::detailed_route_num_drvs]
set file [open $reports/route_eco_drc.txt w]
puts $file "detailed route after the timing ECO: $violations violations"
close $file
if {$violations > 0} {
  puts "route_eco: WARNING $violations violations left, listed in $reports/route_eco_drc.rpt"
}
check_antennas -report_file $reports/route_eco_antennas.txt

set unrouted [llength [unrouted_nets]]
if {$unrouted > 0} {
  error "route_eco: $unrouted signal nets have no wires after routing"
}
set file [open $reports/route_eco_changes.txt w]
puts $file $summary
close $file
write_db $build/route_eco.odb

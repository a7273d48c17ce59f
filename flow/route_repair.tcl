source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_stage $::env(ROUTED)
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

# Setup is repaired on the extracted routed database by Vt swaps alone: a swapped cell keeps its outline and
# its pin shapes on every routing and cut layer, so no wire changes and nothing is routed again.
# Repair with rerouting did not fit the machine: in run R4 the detailed router, routing again the 16,153 nets
# of J6's first repair round (455 slew buffers, 946 resized cells, 14 clones and 46 hold buffers, and the
# cells that legalization moved), grew to 24 GB at 10% of its first round and 38.5 GB at 20%, and was killed
# out of memory at 44.3 GB on 8 threads, as the same stage had been at 49 GB on 14 threads.
# Slew, capacitance and hold are therefore repaired before detailed routing, and what remains of them here
# is reported, not repaired.
remove_fillers
source $::env(FLOW_DIR)/routing.tcl
extract $build/route_repair.spef
write_slack route_repair_before

set before [snapshot]
# The resizer marks every swapped cell's nets for the global router, which must be loaded for that
# (without it the swap stopped with a segmentation fault in GlobalRouter::addDirtyNet).
global_route -start_incremental
# The last gasp phase sizes cells up whatever the sequence: in run R5 it upsized 46 of 3,386 cells, and the
# check below stopped the stage.
repair_timing -setup -sequence vt_swap -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_last_gasp
# The resizer takes some other cells for Vt variants too: in run R6 it swapped hold buffers HB4xp67_ASAP7_75t_R
# for BUFx4_ASAP7_75t_SL, whose layout differs, at 116 nets. Such swaps are undone.
set db [ord::get_db]
set undone 0
dict for {id state} $before {
  set inst [odb::dbInst_getInst $block $id]
  set was [lindex $state 0]
  if {![same_layout $was [[$inst getMaster] getName]]} {
    $inst swapMaster [$db findMaster $was]
    incr undone
  }
}
puts "route_repair: $undone swaps to a cell of another layout undone"
set nets [touched_nets $before]
if {[llength $nets] > 0} {
  error "route_repair: the repair changed the layout at [llength $nets] nets, which would need routing again"
}
set swaps {}
dict for {id state} $before {
  set inst [odb::dbInst_getInst $block $id]
  if {[lindex $state 0] ne [[$inst getMaster] getName]} {
    lappend swaps [$inst getName] [[$inst getMaster] getName]
  }
}
write_slack route_repair

# The resizer destroys the wires of every net at a cell that it swaps, even for a Vt variant: in run R7 the
# written database had lost them on 8,158 nets, while swapMaster itself keeps them. The swaps are therefore
# applied to a fresh copy of the routed database, whose wires stay, and that copy is written.
set routed [odb::dbDatabase_create]
odb::read_db $routed $build/$::env(ROUTED).odb
set routed_block [[$routed getChip] getBlock]
foreach inst [$routed_block getInsts] {
  if {[string match FILLER* [[$inst getMaster] getName]]} {
    odb::dbInst_destroy $inst
  }
}
foreach {name master} $swaps {
  set inst [$routed_block findInst $name]
  set new [$routed findMaster $master]
  if {$inst eq "NULL" || $new eq "NULL"} {
    error "route_repair: the routed copy lacks instance $name or master $master"
  }
  $inst swapMaster $new
}
# every signal net with two or more pins keeps its wires
set unrouted 0
foreach net [$routed_block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  if {[llength [$net getITerms]] + [llength [$net getBTerms]] >= 2 && [$net getWire] eq "NULL"} {
    incr unrouted
  }
}
if {$unrouted > 0} {
  error "route_repair: $unrouted signal nets have no wires in the repaired copy"
}
puts "route_repair: [expr {[llength $swaps] / 2}] cells swapped for another Vt, every signal net keeps its wires"

# The routed stage's violation count stands, since no wire changed.
set file [open $reports/$::env(ROUTED)_drc.txt]
set line [string trim [read $file]]
close $file
if {![regexp {^detailed route: ([0-9]+) violations$} $line -> violations]} {
  error "route_repair: $reports/$::env(ROUTED)_drc.txt gives no count: $line"
}
set file [open $reports/route_repair_drc.txt w]
puts $file "detailed route after repair: $violations violations"
close $file

odb::write_db $routed $build/route_repair.odb

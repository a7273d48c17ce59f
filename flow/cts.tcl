source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
read_stage dplace
set block [ord::get_db_block]
set reports $::env(BUILD_DIR)/reports

# The platform estimates clock wires at 51 ohm/um. The tree runs on M5 and above, at about 19. Signal wires
# are estimated as in the repair stage, from the extraction of run G2.
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 4.52e-2 -capacitance 2.25e-1

# Clock gates are cloned so that each drives at most 24 registers that lie together, placed at their centre.
# A gate above 60 to 130 registers sat about 200 ps up the tree from them, which its enable paid for in the
# gating check (review row P-3), and its branch was balanced only coarsely against the free registers.
proc split_by_location {sinks limit {span ""}} {
  if {[llength $sinks] <= 1} {
    return [list $sinks]
  }
  set xs [lmap sink $sinks {lindex $sink 1}]
  set ys [lmap sink $sinks {lindex $sink 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $sinks] <= $limit && ($span eq "" || $width + $height <= $span)} {
    return [list $sinks]
  }
  set index [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $index $sinks]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_by_location [lrange $sorted 0 [expr {$half - 1}]] $limit $span] \
    [split_by_location [lrange $sorted $half end] $limit $span]]
}

set clones 0
foreach gate [$block getInsts] {
  set master [$gate getMaster]
  if {![string match ICG* [$master getName]]} {
    continue
  }
  set sinks {}
  foreach iterm [[[$gate findITerm GCLK] getNet] getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  set groups [split_by_location $sinks 24]
  set count 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$count == 0} {
      set clone $gate
    } else {
      set clone [odb::dbInst_create $block $master "[$gate getName]_clone$count"]
      foreach pin {CLK ENA SE} {
        [$clone findITerm $pin] connect [[$gate findITerm $pin] getNet]
      }
      set net [odb::dbNet_create $block "[[[$gate findITerm GCLK] getNet] getName]_clone$count"]
      $net setSigType CLOCK
      [$clone findITerm GCLK] connect $net
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $net
      }
      incr clones
    }
    $clone setLocation $x $y
    $clone setPlacementStatus PLACED
    incr count
  }
}
puts "cts: $clones clock gate clones"
global_connect
detailed_placement

# Case analysis holds scan_en in both modes, so repair_design left its 19,000 loads on one buffer. It is
# repaired here with the case lifted, and legalized before the tree is built. The clock gates' clones come
# first: cloned after this repair, they hung on its buffers' nets, which no later repair sees while the case
# holds, and in run J6 their SE pins saw up to 0.83 ns of slew at SS against the kit's 320 ps.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design
detailed_placement
read_constraints
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 4.52e-2 -capacitance 2.25e-1

# The tree builder gives the macros a tree of their own that clocks them about 150 ps ahead of the registers.
# Their clock pins come off the net here and go onto the register tree once it is built.
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq "fakeregfile_64x64"} {
    lappend macros $inst
    foreach pin {rclk wclk} {
      [$inst findITerm $pin] disconnect
    }
  }
}

clock_tree_synthesis -root_buf BUFx12f_ASAP7_75t_L -tree_buf BUFx12f_ASAP7_75t_L \
  -buf_list {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx12f_ASAP7_75t_L} \
  -sink_clustering_enable -repair_clock_nets -apply_ndr none

# Leaf buffers whose registers spread over more than 40 um get a sibling on the same input for each compact
# group. Under a gate clone the tree builder split as few as 18 registers into two leaves of up to 134 um.
# The widest of those leaves gave 250 to 300 ps of clock slew at TT on the routed wires of runs J11 and J14,
# against 60 ps, and the fresh global route moved one of them enough to miss hold by 33.6 ps (run J17).
set leaf_span [ord::microns_to_dbu 40]
set leaf_nets {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    dict set leaf_nets [[$inst findITerm CLK] getNet] 1
  }
}
set siblings 0
foreach net [dict keys $leaf_nets] {
  set driver ""
  set sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend sinks [list $iterm $x $y]
    }
  }
  if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
    continue
  }
  set groups [split_by_location $sinks [llength $sinks] $leaf_span]
  set feed [[$driver findITerm A] getNet]
  set count 0
  foreach group $groups {
    set x [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 1}]] / double([llength $group]))}]
    set y [expr {round([tcl::mathop::+ {*}[lmap sink $group {lindex $sink 2}]] / double([llength $group]))}]
    if {$count == 0} {
      set buffer $driver
    } else {
      set buffer [odb::dbInst_create $block [$driver getMaster] "[$driver getName]_split$count"]
      [$buffer findITerm A] connect $feed
      set leaf [odb::dbNet_create $block "[$net getName]_split$count"]
      $leaf setSigType CLOCK
      [$buffer findITerm Y] connect $leaf
      foreach sink $group {
        set iterm [lindex $sink 0]
        $iterm disconnect
        $iterm connect $leaf
      }
      incr siblings
    }
    if {[llength $groups] > 1} {
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
    }
    incr count
  }
}
puts "cts: $siblings leaf buffers added beside spread leaves"
global_connect

# the tree of clk down to its clock gates, as a dict from each buffer to the net that feeds it
proc clock_buffers {net} {
  set feeds {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![string match BUF* [[$inst getMaster] getName]]} {
      continue
    }
    dict set feeds $inst $net
    set output [[$inst findITerm Y] getNet]
    if {$output ne "NULL"} {
      set feeds [dict merge $feeds [clock_buffers $output]]
    }
  }
  return $feeds
}
set root [[$block findBTerm clk] getNet]
set feeds [clock_buffers $root]

# the register tree: the buffers that drive registers, and every buffer above them
set leaves {}
dict for {inst net} $feeds {
  set output [[$inst findITerm Y] getNet]
  if {$output eq "NULL"} {
    continue
  }
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal] && [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      lappend leaves $inst
      break
    }
  }
}
set register_tree {}
foreach leaf $leaves {
  set inst $leaf
  while {[dict exists $feeds $inst] && ![dict exists $register_tree $inst]} {
    dict set register_tree $inst 1
    set driver ""
    foreach iterm [[dict get $feeds $inst] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    set inst $driver
  }
}

# Each macro gets a buffer of its own beside its clock pins, since two pins of 25 fF would overload any net
# of the tree. It starts on the net that feeds the nearest leaf buffer and moves once the tree is timed.
set clock_buffer [[ord::get_db] findMaster BUFx12f_ASAP7_75t_L]
set macro_buffers {}
foreach macro $macros {
  lassign [[$macro findITerm wclk] getAvgXY] found pin_x pin_y
  set nearest ""
  foreach leaf $leaves {
    lassign [$leaf getLocation] x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$nearest eq "" || $distance < $best} {
      set nearest $leaf
      set best $distance
    }
  }

  # beside the pin edge; detailed placement moves it onto a row
  set box [$macro getBBox]
  set width [$clock_buffer getWidth]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 2 * $width}]
  } else {
    set x [expr {[$box xMax] + $width}]
  }
  set buffer [odb::dbInst_create $block $clock_buffer clkbuf_macro_[llength $macro_buffers]]
  $buffer setLocation $x $pin_y
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_macro_[llength $macro_buffers]]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [dict get $feeds $nearest]
  [$buffer findITerm Y] connect $net
  foreach pin {rclk wclk} {
    [$macro findITerm $pin] connect $net
  }
  lappend macro_buffers $macro $buffer
}

# from here on, port budgets count from the propagated clock
set ::clock_tree_built 1
read_constraints
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 4.52e-2 -capacitance 2.25e-1
estimate_parasitics -placement
sta::worst_slack_cmd max
sta::worst_slack_cmd min

# Macro hold: the macros take 50 ps of hold, and their write registers' clock to output is about 30 ps at
# the fast corner. Each macro buffer moves onto the net of the register tree that clocks its macro 45 ps
# before the registers within 15 um of its pin edge, with 0.25 ps/um against long wires. All moves are
# chosen on one timing.
set registers {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]] && [lindex [clock_source [$inst findITerm CLK]] 0] eq "clk"} {
    lappend registers $inst [clock_arrival $inst CLK min]
  }
}
set arrivals {}
foreach inst [dict keys $register_tree] {
  dict set arrivals $inst [clock_arrival $inst Y min]
}
set reach [ord::microns_to_dbu 15]
set moves {}
foreach {macro buffer} $macro_buffers {
  lassign [[$macro findITerm wclk] getAvgXY] found pin_x pin_y
  set box [$macro getBBox]
  set total 0.0
  set count 0
  foreach {inst arrival} $registers {
    lassign [$inst getLocation] x y
    if {abs($x - $pin_x) < $reach && $y > [$box yMin] - $reach && $y < [$box yMax] + $reach} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  set local [expr {$total / $count}]
  set delay [expr {[clock_arrival $macro wclk min] - [clock_arrival $buffer A min]}]
  lassign [$buffer getLocation] buffer_x buffer_y
  set chosen ""
  dict for {inst arrival} $arrivals {
    lassign [$inst getLocation] x y
    set cost [expr {abs($arrival + $delay - $local + 45.0) \
      + 0.25 * [ord::dbu_to_microns [expr {abs($x - $buffer_x) + abs($y - $buffer_y)}]]}]
    if {$chosen eq "" || $cost < $lowest} {
      set chosen $inst
      set lowest $cost
    }
  }
  lappend moves $macro $buffer [[$chosen findITerm Y] getNet] [expr {[dict get $arrivals $chosen] + $delay}] $local
}
foreach {macro buffer net arrival local} $moves {
  set input [$buffer findITerm A]
  $input disconnect
  $input connect $net
  puts [format "cts: %s clocked from %s at %.1f ps, its registers at %.1f (fast corner)" [$macro getName] \
    [$net getName] $arrival $local]
}

# chains again, now that each flop's leaf of the tree is known
source $::env(FLOW_DIR)/scan.tcl
source $::env(FLOW_DIR)/scan_reorder.tcl
reorder_scan_chains 44 450
global_connect
estimate_parasitics -placement

# Double spacing on every net of the tree that drives only buffers, at the minimum width. Double width is not
# drawn on any layer: on M2 to M5 its bends and via ends broke the routing layers' rectangle rule (759 of the
# 4,037 violations after round 5 of run J3), and on M6 and M7 the kit's deck forbids widths that are even
# multiples of the minimum (M6.W.3, M7.W.3), which the router does not check: J6's GDS had such markers at
# the ends of a 64 nm trunk wire on M6. The technology LEF's width table allows only 32 and 160 nm there.
create_ndr -name clock_trunk -spacing *2 \
  -width {M1 *1 M2 *1 M3 *1 M4 *1 M5 *1 M6 *1 M7 *1 M8 *1 M9 *1 Pad *1}
set trunk 0
foreach net [lsort -unique [concat [list $root] [dict values [clock_buffers $root]]]] {
  set sinks 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      incr sinks
    }
  }
  if {$sinks == 0} {
    $net setNonDefaultRule [$block findNonDefaultRule clock_trunk]
    incr trunk
  }
}
puts "cts: clock_trunk rule on $trunk nets"

report_clock_skew -setup > $reports/cts_skew.txt
report_clock_skew -hold >> $reports/cts_skew.txt
report_clock_latency > $reports/cts_insertion.txt
report_cts -out_file $reports/cts_tree.txt
write_clock_latency cts_tree
write_slack cts_tree

# Setup first, then hold at the fast corner with a few ps to spare. The platform bars every *xp* cell, the
# kit's hold buffers (HB) among them. Taken back for hold repair on the placement of run F2, they cut its
# buffers from 13,179 to 5,998 at the same slack (run D1).
# Setup repair of every endpoint from -437 ps over 3,248 endpoints had not finished its first pass after
# 45 minutes (run H1), so it works on the worst paths only.
repair_timing -setup -repair_tns 0
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin 5
global_connect

detailed_placement
check_placement -verbose

estimate_parasitics -placement
write_clock_latency cts
write_slack cts
write_summary cts

write_db $::env(BUILD_DIR)/cts.odb

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
source $::env(FLOW_DIR)/scan.tcl
set build $::env(BUILD_DIR)
set reports $build/reports

proc centre {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc pin_centre {bterm} {
  set box [$bterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc mean {points} {
  set count [llength $points]
  return [list [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 0}]] / $count}] \
    [expr {[tcl::mathop::+ {*}[lmap point $points {lindex $point 1}]] / $count}]]
}

# the point with the median x and the median y of a list: the least total Manhattan distance to the points,
# which one far point, such as an off-path input's driver, does not pull away as it pulls the mean
proc median {points} {
  set middle [expr {([llength $points] - 1) / 2.0}]
  set result {}
  foreach axis {0 1} {
    set values [lsort -integer [lmap point $points {lindex $point $axis}]]
    lappend result [expr {([lindex $values [expr {int(floor($middle))}]] + [lindex $values [expr {int(ceil($middle))}]]) / 2}]
  }
  return $result
}

# end of a scan link: the next SI, or the scan output's buffer
proc chain_sink {net} {
  foreach bterm [$net getBTerms] {
    if {[string match scan_out* [$bterm getName]]} {
      return $bterm
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI" &&
        [string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
      return $iterm
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {![$iterm isInputSignal] || ![regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      continue
    }
    set output [[$inst findITerm Y] getNet]
    if {$output eq "NULL"} {
      continue
    }
    set sink [chain_sink $output]
    if {[string match *dbBTerm* $sink]} {
      return [$inst findITerm A]
    }
    if {$sink ne ""} {
      return $sink
    }
  }
  return ""
}

# setup slack at the flops' D pins
proc flop_slack {flops} {
  set worst ""
  set total 0.0
  foreach inst $flops {
    set slack [get_property [sta::find_pin "[$inst getName]/D"] slack_max]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
    if {$slack < 0} {
      set total [expr {$total + $slack}]
    }
  }
  return [format "worst %.1f ps, total %.1f ps" $worst $total]
}

# Frozen cells are locked for legalization, so that only new cells move, and placed again after it.
proc legalize {frozen} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen [$inst getId]] && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [[ord::get_db_block] getInsts] {
    if {[dict exists $frozen [$inst getId]] && [lindex [dict get $frozen [$inst getId]] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
}

# A database without a tree, whose flops hang on clk itself, is timed on ideal clocks.
read_db $::env(ECO_DB)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
  if {[string match SDFH* [[[$iterm getInst] getMaster] getName]]} {
    set ::clock_tree_built 0
  }
}
read_constraints
set_placement_padding -global -left 1 -right 1
set_wire_rc -clock -layer M5
set_wire_rc -signal -resistance 4.52e-2 -capacitance 2.25e-1
estimate_parasitics -placement
write_slack eco_frozen
set frozen_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend frozen_flops $inst
  }
}
set frozen_before [flop_slack $frozen_flops]

# Fillers go before the frozen cells are listed: the database gives their ids to the cells that the patch
# creates, which would then pass for frozen ones (on J10's final database no new cell was found as added).
remove_fillers

# frozen cells
set frozen {}
foreach inst [$block getInsts] {
  dict set frozen [$inst getId] [list [$inst getName] [$inst getLocation] [$inst getPlacementStatus]]
}

# patch from the database's netlist
set dump $build/frozen.dump
set file [open $dump w]
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  puts $file "port\t[$bterm getName]\t[$bterm getIoType]\t[expr {$net eq "NULL" ? "" : [$net getName]}]"
}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[regexp {^(TAPCELL|FILLER|DECAP)} $master]} {
    continue
  }
  puts $file "inst\t[$inst getName]\t$master"
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      puts $file "pin\t[[$iterm getMTerm] getName]\t[$net getName]"
    }
  }
}
close $file

# Frozen nets within 50 ps of failing setup take no new load: the patch copies their logic instead.
set critical $build/critical.txt
set file [open $critical w]
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set slack [get_property [sta::find_pin "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] slack_max]
      if {[string is double -strict $slack] && $slack < 50} {
        puts $file [$net getName]
      }
      break
    }
  }
}
close $file
exec python3 scripts/eco_patch.py $build/lib/slow $dump $build/synth.v $build/eco.patch $reports/eco_patch.txt \
  $critical >@ stdout 2>@ stderr

# incremental routing
source $::env(FLOW_DIR)/routing.tcl
global_route -start_incremental

# Renamed registers pass through a temporary name, since most take the name of another that is renamed too.
set touched {}
set clocks {}
set renames {}
set pinned {}
set buffer_master [[ord::get_db] findMaster BUFx2_ASAP7_75t_R]
set patch [open $build/eco.patch]
while {[gets $patch line] >= 0} {
  set fields [lassign [split $line \t] kind]
  switch $kind {
    rename {
      lassign $fields from to
      set inst [$block findInst $from]
      $inst rename "eco_rename_[llength $renames]"
      lappend renames $inst $to
    }
    remove {
      set inst [$block findInst [lindex $fields 0]]
      set sink [chain_sink [[$inst findITerm QN] getNet]]
      $sink disconnect
      $sink connect [[$inst findITerm SI] getNet]
      foreach iterm [$inst getITerms] {
        if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
          lappend touched [$iterm getNet]
        }
      }
      dict unset frozen [$inst getId]
      odb::dbInst_destroy $inst
    }
    flop {
      lassign $fields name master clock_kind clock_name qn
      set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] $name]
      [$inst findITerm QN] connect [odb::dbNet_create $block $qn]
      dict set clocks $inst "$clock_kind $clock_name"
    }
    cell {
      lassign $fields name master
      odb::dbInst_create $block [[ord::get_db] findMaster $master] $name
    }
    net {
      odb::dbNet_create $block [lindex $fields 0]
    }
    input {
      lassign $fields port name
      set bterm [$block findBTerm $port]
      set net [$bterm getNet]
      if {$net eq "NULL"} {
        set net [odb::dbNet_create $block $port]
        $bterm connect $net
      }
      set buffer [odb::dbInst_create $block $buffer_master "${name}_buffer"]
      dict set pinned $buffer [pin_centre $bterm]
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect [odb::dbNet_create $block $name]
      lappend touched $net
    }
    connect {
      lassign $fields name pin net_name
      set iterm [[$block findInst $name] findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        lappend touched [$iterm getNet]
        $iterm disconnect
      }
      set net [$block findNet $net_name]
      $iterm connect $net
      lappend touched $net
    }
    output {
      lassign $fields port net_name
      set bterm [$block findBTerm $port]
      set old [$bterm getNet]
      set sink ""
      if {[llength [$old getITerms]] == 1} {
        set driver [lindex [$old getITerms] 0]
        if {[string match BUF* [[[$driver getInst] getMaster] getName]]} {
          set sink [[$driver getInst] findITerm A]
          lappend touched [$sink getNet]
          $sink disconnect
        }
      }

      # A port without its own buffer, such as one that shared a tie, gets one beside its pin.
      if {$sink eq ""} {
        $bterm disconnect
        if {[$old getName] eq $port} {
          $old rename "eco_unused_[$old getId]"
        }
        set buffer [odb::dbInst_create $block $buffer_master "eco_output_[regsub -all {\W} $port _]"]
        dict set pinned $buffer [pin_centre $bterm]
        set port_net [odb::dbNet_create $block $port]
        $bterm connect $port_net
        [$buffer findITerm Y] connect $port_net
        set sink [$buffer findITerm A]
        lappend touched $port_net $old
      }
      $sink connect [$block findNet $net_name]
      lappend touched [$block findNet $net_name]
    }
  }
}
close $patch
foreach {inst name} $renames {
  $inst rename $name
}

# dead logic, from the nets that lost a load
set removed {}
set gone {}
set queue $touched
while {[llength $queue]} {
  set queue [lassign $queue net]
  if {[dict exists $gone $net] || [$net isSpecial] || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loaded 0
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal]} {
      set loaded 1
    }
  }
  if {$loaded} {
    continue
  }
  if {$driver eq ""} {
    dict set gone $net 1
    odb::dbNet_destroy $net
    continue
  }
  set master [[$driver getMaster] getName]
  if {[regexp {^(SDFH|ICG|fakeregfile)} $master]} {
    continue
  }
  set inputs {}
  foreach iterm [$driver getITerms] {
    if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
      lappend inputs [$iterm getNet]
    }
  }
  lappend removed "[$driver getName] ($master)"
  dict unset frozen [$driver getId]
  odb::dbInst_destroy $driver
  dict set gone $net 1
  odb::dbNet_destroy $net
  lappend touched {*}$inputs
  lappend queue {*}$inputs
}
set touched [lmap net $touched {expr {[dict exists $gone $net] ? [continue] : $net}}]

set added {}
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getId]]} {
    lappend added $inst
  }
}

# per-line data-error bits in the headroom above the snoop-data mask macro, one flop to two rows
set headroom ""
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    set box [$blockage getBBox]
    set headroom [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    odb::dbBlockage_destroy $blockage
  }
}
if {$headroom eq ""} {
  error "eco: the floorplan has no headroom blockage"
}
set line_state {}
foreach name [lsort -dictionary [lmap inst $added {$inst getName}]] {
  if {[regexp {^u_buf_write\.(tracker|entry)_poison} $name]} {
    lappend line_state [$block findInst $name]
  }
}
lassign $headroom x0 y0 x1 y1
set row_height [[[lindex $line_state 0] getMaster] getHeight]
set rows [expr {max(1, ($y1 - $y0) / (2 * $row_height))}]
set columns [expr {int(ceil([llength $line_state] / double($rows)))}]
set position $pinned
set index 0
foreach inst $line_state {
  dict set position $inst [list [expr {$x0 + ($index / $rows) * ($x1 - $x0) / $columns}] \
    [expr {$y0 + ($index % $rows) * 2 * $row_height}]]
  incr index
}

# port buffers at their pins, other new cells at the median position of their neighbours, without clock nets
# and nets over 40 pins. At the mean, a new gate whose off-path input came from a frozen driver 100 um away
# lay 60 um off its path, which ran 1.3 ns late on the global routes (run L6).
set core [$block getCoreArea]
set neighbours {}
foreach inst $added {
  set fixed {}
  set moving {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getITerms]] > 40} {
      continue
    }
    foreach other [$net getITerms] {
      set peer [$other getInst]
      if {$peer eq $inst} {
        continue
      } elseif {[dict exists $frozen [$peer getId]]} {
        lappend fixed [centre $peer]
      } else {
        lappend moving $peer
      }
    }
    foreach bterm [$net getBTerms] {
      lappend fixed [pin_centre $bterm]
    }
  }
  dict set neighbours $inst [list $fixed $moving]
  if {![dict exists $position $inst]} {
    if {[llength $fixed]} {
      dict set position $inst [median $fixed]
    } else {
      dict set position $inst [list [expr {([$core xMin] + [$core xMax]) / 2}] [expr {([$core yMin] + [$core yMax]) / 2}]]
    }
  }
}
for {set pass 0} {$pass < 30} {incr pass} {
  foreach inst $added {
    lassign [dict get $neighbours $inst] fixed moving
    set points [concat $fixed [lmap peer $moving {dict get $position $peer}]]
    if {$inst ni $line_state && ![dict exists $pinned $inst] && [llength $points]} {
      dict set position $inst [median $points]
    }
  }
}
dict for {inst point} $position {
  lassign $point x y
  set master [$inst getMaster]
  $inst setLocation [expr {max([$core xMin], min([$core xMax] - [$master getWidth], int($x)))}] \
    [expr {max([$core yMin], min([$core yMax] - [$master getHeight], int($y)))}]
  $inst setPlacementStatus PLACED
}
global_connect
legalize $frozen

# Clock pins go on the nearest leaf net of the flop's clock gate and its clones, or of the free tree. A leaf
# takes at most four new flops, so that its slew stays near what the tree was built for.
set leaves {}
set sinks {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]] || [dict exists $clocks $inst]} {
    continue
  }
  set net [[$inst findITerm CLK] getNet]
  lassign [clock_source [$inst findITerm CLK]] port gate
  if {$gate eq ""} {
    dict set leaves $net "port $port"
  } else {
    dict set leaves $net "gate [regsub {_clone\d+$} [regsub {^(clone_\d+_)+} [$gate getName] {}] {}]"
  }
  dict lappend sinks $net [centre $inst]
}
set taken {}
dict for {inst clock} $clocks {
  lassign [centre $inst] x y
  set best ""
  dict for {net points} $sinks {
    if {[dict get $leaves $net] ne $clock} {
      continue
    }
    if {![llength [$net getBTerms]] && [dict exists $taken $net] && [dict get $taken $net] >= 4} {
      continue
    }
    lassign [mean $points] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$best eq "" || $distance < $nearest} {
      set best $net
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "eco: no clock net for [$inst getName] ($clock)"
  }
  [$inst findITerm CLK] connect $best
  dict incr taken $best
  lappend touched $best
}

# chains traced from the scan inputs
set chain_of {}
set link {}
set length {}
set chains 0
while {[set bterm [$block findBTerm scan_in\[$chains\]]] ne "NULL"} {
  set sink [chain_sink [$bterm getNet]]
  set count 0
  while {[string match *dbITerm* $sink] && [[$sink getMTerm] getName] eq "SI"} {
    set flop [$sink getInst]
    dict set chain_of $flop $chains
    incr count
    set sink [chain_sink [[$flop findITerm QN] getNet]]
    dict set link $flop $sink
  }
  if {$sink eq ""} {
    error "eco: chain $chains ends after $count flops without reaching its scan output"
  }
  dict set length $chains $count
  incr chains
}

# Each new flop follows the nearest clk flop with room in its chain, preferably one on its own leaf clock net,
# and takes that flop's SE net. A synchronizer's first stage keeps its second stage next.
set candidates {}
dict for {flop chain} $chain_of {
  if {[driver_root [$flop findITerm CLK]] eq "clk"} {
    set next [dict get $link $flop]
    if {[string match *dbITerm* $next] && [[$next getMTerm] getName] eq "SI" &&
        [driver_root [[$next getInst] findITerm D]] eq $flop} {
      continue
    }
    lappend candidates [list $flop {*}[centre $flop]]
  }
}
# A new flop reaches a frozen scan input through a new buffer beside that input, since repair can neither
# size the flop (SDFHx1 has no larger variant) nor buffer a net that a frozen pin reads: without it, a line
# bit's output carried 58 fF and a slew of 771 ps (run L7).
set joined {}
set links 0
foreach inst [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [dict keys $clocks]] {
  lassign [centre $inst] x y
  set clock [[$inst findITerm CLK] getNet]
  set best ""
  foreach candidate $candidates {
    lassign $candidate flop flop_x flop_y
    if {[dict get $length [dict get $chain_of $flop]] >= 450} {
      continue
    }
    set distance [expr {abs($flop_x - $x) + abs($flop_y - $y)}]
    set other [expr {[[$flop findITerm CLK] getNet] ne $clock}]
    if {$best eq "" || $other < $best_other || ($other == $best_other && $distance < $nearest)} {
      set best $flop
      set best_other $other
      set nearest $distance
    }
  }
  if {$best eq ""} {
    error "eco: no chain has room for [$inst getName]"
  }
  set sink [dict get $link $best]
  set net [$sink getNet]
  $sink disconnect
  [$inst findITerm SI] connect $net
  set output [[$inst findITerm QN] getNet]
  if {[dict exists $frozen [[$sink getInst] getId]]} {
    set buffer [odb::dbInst_create $block $buffer_master eco_link_$links]
    [$buffer findITerm A] connect $output
    set output [odb::dbNet_create $block eco_link_net_$links]
    [$buffer findITerm Y] connect $output
    lassign [centre [$sink getInst]] sink_x sink_y
    $buffer setLocation $sink_x $sink_y
    $buffer setPlacementStatus PLACED
    lappend touched [[$inst findITerm QN] getNet]
    incr links
  }
  $sink connect $output
  [$inst findITerm SE] connect [[$best findITerm SE] getNet]
  set chain [dict get $chain_of $best]
  dict set link $inst $sink
  dict set link $best [$inst findITerm SI]
  dict set chain_of $inst $chain
  dict incr length $chain
  dict incr joined $chain
  lappend candidates [list $inst $x $y]
  lappend touched $net [[$inst findITerm SE] getNet]
}
dict for {chain count} $joined {
  puts "eco: chain $chain takes $count new flops, [dict get $length $chain] in all"
}
puts "eco: $links scan link buffers"

# A frozen net that gains two or more new loads, or one more than 10 um away, drives them through a new
# buffer beside its driver. The frozen net then keeps nearly its load, and repair can work on the new one.
set candidates $touched
foreach inst $added {
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL"} {
      lappend candidates [$iterm getNet]
    }
  }
}
set isolated 0
foreach net [lsort -unique $candidates] {
  if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [llength [$net getBTerms]]} {
    continue
  }
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    } elseif {[$iterm isInputSignal] && ![dict exists $frozen [[$iterm getInst] getId]] &&
              [[$iterm getMTerm] getName] ni {SE SI}} {
      lappend loads $iterm
    }
  }
  if {$driver eq "" || ![dict exists $frozen [$driver getId]] || ![llength $loads]} {
    continue
  }
  lassign [centre $driver] driver_x driver_y
  set far 0
  foreach load $loads {
    lassign [centre [$load getInst]] x y
    if {abs($x - $driver_x) + abs($y - $driver_y) > [ord::microns_to_dbu 10]} {
      set far 1
    }
  }
  if {[llength $loads] < 2 && !$far} {
    continue
  }
  set buffer [odb::dbInst_create $block $buffer_master eco_isolation_$isolated]
  set output [odb::dbNet_create $block eco_isolation_net_$isolated]
  foreach load $loads {
    $load disconnect
    $load connect $output
  }
  [$buffer findITerm A] connect $net
  [$buffer findITerm Y] connect $output
  $buffer setLocation $driver_x $driver_y
  $buffer setPlacementStatus PLACED
  lappend touched $net $output
  incr isolated
}
puts "eco: $isolated isolation buffers"
global_connect
legalize $frozen

# repair of the new paths only, on the parasitics last estimated: frozen cells, their nets and port nets are kept
proc repair_new {frozen} {
  set block [ord::get_db_block]
  set kept_insts {}
  set kept_nets {}
  foreach inst [$block getInsts] {
    if {[dict exists $frozen [$inst getId]] && ![$inst isDoNotTouch]} {
      $inst setDoNotTouch 1
      lappend kept_insts $inst
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net isDoNotTouch]} {
      continue
    }
    set keep [llength [$net getBTerms]]
    foreach iterm [$net getITerms] {
      if {[dict exists $frozen [[$iterm getInst] getId]]} {
        set keep 1
        break
      }
    }
    if {$keep} {
      $net setDoNotTouch 1
      lappend kept_nets $net
    }
  }
  repair_design

  # Cloning, pin swaps and buffer removal would connect new pins to frozen nets, so they are left out.
  repair_timing -setup -repair_tns 100 -skip_gate_cloning -skip_pin_swap -skip_buffer_removal
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin 5
  set_dont_use [get_lib_cells */HB*]
  foreach inst $kept_insts {
    $inst setDoNotTouch 0
  }
  foreach net $kept_nets {
    $net setDoNotTouch 0
  }
  global_connect
}

set touched [lsort -unique [lmap net $touched {$net getName}]]
estimate_parasitics -placement
write_slack eco_before_repair
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/eco_before_repair_path.txt
repair_new $frozen
set frozen_after [flop_slack $frozen_flops]
legalize $frozen
check_placement -verbose

# nets of new cells and nets whose pins changed, routed again
set changed_nets {}
foreach name $touched {
  set net [$block findNet $name]
  if {$net ne "NULL"} {
    dict set changed_nets $net 1
  }
}
set moved {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $frozen $id]} {
    if {[lindex [dict get $frozen $id] 1] ne [$inst getLocation]} {
      lappend moved [$inst getName]
    }
  } else {
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && ![[$iterm getNet] isSpecial]} {
        dict set changed_nets [$iterm getNet] 1
      }
    }
  }
}
set rerouted {}
foreach net [dict keys $changed_nets] {
  if {[$net isSpecial]} {
    continue
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  lappend rerouted [$net getName]
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion.rpt
global_connect

# The global routes give the new nets loads that the placement estimate missed (run L6), so the new paths are
# repaired again on them, and the cells that this adds or moves are legalized and their nets routed again.
estimate_parasitics -global_routing
write_slack eco_groute_before_repair
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/eco_groute_before_repair_path.txt
repair_new $frozen
global_route -start_incremental
legalize $frozen
check_placement -verbose
foreach inst [$block getInsts] {
  if {[dict exists $frozen [$inst getId]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial] && ![dict exists $changed_nets $net]} {
      dict set changed_nets $net 1
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      lappend rerouted [$net getName]
    }
  }
}
global_route -end_incremental -allow_congestion -congestion_report_file $reports/eco_congestion_repaired.rpt
global_connect
set moved {}
foreach inst [$block getInsts] {
  set id [$inst getId]
  if {[dict exists $frozen $id] && [lindex [dict get $frozen $id] 1] ne [$inst getLocation]} {
    lappend moved [$inst getName]
  }
}

set masters {}
set added_count 0
foreach inst [$block getInsts] {
  if {![dict exists $frozen [$inst getId]]} {
    dict incr masters [regsub {_ASAP7_75t_\w+$} [[$inst getMaster] getName] {}]
    incr added_count
  }
}
set lines [list "cells added $added_count: [lsort -stride 2 -index 0 $masters]" \
  "cells removed [llength $removed]: [join $removed {, }]" \
  "frozen cells moved [llength $moved]" "registers renamed [expr {[llength $renames] / 2}]" \
  "isolation buffers $isolated" "nets routed again [llength $rerouted]" \
  "setup at the frozen flops, placement estimates: $frozen_before before, $frozen_after after repair"]
set file [open $reports/eco_changes.txt w]
puts $file [join $lines \n]
close $file
puts "eco: [join $lines "\neco: "]"

# new paths on global-route estimates
estimate_parasitics -global_routing
set new_inputs [lmap inst [dict keys $clocks] {sta::find_pin "[$inst getName]/D"}]
set new_outputs [lmap inst [dict keys $clocks] {sta::find_pin "[$inst getName]/QN"}]
report_checks -path_delay max -to $new_inputs -fields {slew capacitance fanout} > $reports/eco_new_setup.txt
report_checks -path_delay max -through $new_outputs -fields {slew capacitance fanout} > $reports/eco_from_new_setup.txt
report_checks -path_delay min -to $new_inputs > $reports/eco_new_hold.txt
write_clock_latency eco
write_slack eco
write_summary eco

write_db $build/groute.odb
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/groute.v

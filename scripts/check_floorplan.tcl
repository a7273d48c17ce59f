read_db $::env(CHECK_DB)
set block [ord::get_db_block]
set failures 0

proc result {ok what} {
  if {$ok} {
    puts "PASS $what"
  } else {
    puts "FAIL $what"
    incr ::failures
  }
}

proc um {value} {
  return [ord::dbu_to_microns $value]
}

set die [$block getDieArea]
set core [$block getCoreArea]

# Utilization at global placement: the scan netlist's cells, port buffers, taps and macros over the core.
# Buffers that the timing-driven placer kept are repair, which comes on top of the 56%.
set cell_area 0
set repair_area 0
set macro_area 0
set macros {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    lappend macros $inst
  } elseif {[regexp {^(place|load_slew|wire|max_cap|max_length|split|rebuffer|clone)\d+$} [$inst getName]]} {
    set repair_area [expr {$repair_area + $area}]
  } elseif {[$master isCore]} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
result [expr {abs($utilization - 56.0) <= 2.0}] \
  [format "utilization %.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2), target 56 +- 2" \
    $utilization $cell_area $macro_area $core_area]
puts [format "     with %.0f um2 of repair buffers %.1f%%" $repair_area \
  [expr {100.0 * ($cell_area + $repair_area + $macro_area) / $core_area}]]

# outline
set ratio [expr {double([$die dy]) / [$die dx]}]
result [expr {abs($ratio - 1.2) <= 0.01}] [format "outline %.2f x %.2f um, height to width %.3f" \
  [um [$die dx]] [um [$die dy]] $ratio]

# macros: two rows of nine, mirrored pairs facing a shared channel, mask macro in the middle
result [expr {[llength $macros] == 18}] "[llength $macros] macros, 18 planned"
set slots {}
foreach inst $macros {
  set name [$inst getName]
  if {![regexp {u_(snoop|wb)_buffer\.(?:g_data\\?\[(\d)\\?\]|u_(mask)_ram)} $name -> buffer index mask]} {
    result 0 "macro $name belongs to no buffer slot"
    continue
  }
  dict set slots $buffer "$index$mask" $inst
  set box [$inst getBBox]
  result [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] "macro $name fixed"
  result [expr {[$box xMin] >= [$core xMin] && [$box xMax] <= [$core xMax] && [$box yMin] >= [$core yMin] &&
                [$box yMax] <= [$core yMax]}] "macro $name inside the core"
}
set order {0 1 2 3 mask 4 5 6 7}
foreach buffer {snoop wb} {
  if {![dict exists $slots $buffer]} {
    result 0 "no macros of the $buffer buffer"
    continue
  }
  set row [dict get $slots $buffer]
  set previous ""
  set bottom ""
  foreach slot $order {
    if {![dict exists $row $slot]} {
      result 0 "$buffer buffer has no macro $slot"
      continue
    }
    set inst [dict get $row $slot]
    set orient [$inst getOrient]
    set expected [expr {$slot ne "mask" && $slot % 2 == 0 ? "MY" : "R0"}]
    result [expr {$orient eq $expected}] "$buffer macro $slot orientation $orient, expected $expected"
    set y [[$inst getBBox] yMin]
    if {$bottom eq ""} {
      set bottom $y
    }
    result [expr {$y == $bottom}] "$buffer macro $slot in its row"
    if {$previous ne ""} {
      result [expr {[[$inst getBBox] xMin] >= [[$previous getBBox] xMax]}] "$buffer macro $slot right of its neighbour"
    }
    set previous $inst
  }
  dict set row_bottom $buffer $bottom
}
if {[dict exists $slots snoop mask] && [dict exists $slots wb mask]} {
  result [expr {[dict get $row_bottom snoop] > [dict get $row_bottom wb]}] "snoop-data row above the writeback row"
  set left [[dict get $slots snoop 3] getBBox]
  set right [[dict get $slots snoop 4] getBBox]
  set mask_box [[dict get $slots snoop mask] getBBox]
  set middle [expr {([$mask_box xMin] + [$mask_box xMax]) / 2}]
  result [expr {$middle > [$left xMax] && $middle < [$right xMin]}] "mask macro between data macros 3 and 4"
}

# keep-outs: no row within the halo of a macro
set halo [ord::microns_to_dbu 1.0]
set intruders 0
foreach inst $macros {
  set box [$inst getBBox]
  foreach row [$block getRows] {
    set r [$row getBBox]
    if {[$r xMin] < [$box xMax] + $halo && [$r xMax] > [$box xMin] - $halo &&
        [$r yMin] < [$box yMax] + $halo && [$r yMax] > [$box yMin] - $halo} {
      incr intruders
    }
  }
}
result [expr {$intruders == 0}] "$intruders rows within 1 um of a macro"
set partial 0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    incr partial
  }
}
result [expr {$partial >= 1}] "$partial partial placement blockage kept for the late change"

# pin sides and layers
set die_x [$die xMax]
set die_y [$die yMax]
set centre [expr {$die_x / 2}]
set band [expr {[$core dy] / 4}]
set misplaced {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  set pins [$bterm getBPins]
  if {[llength $pins] != 1} {
    lappend misplaced "$name has [llength $pins] pins"
    continue
  }
  set box [lindex [[lindex $pins 0] getBoxes] 0]
  set layer [[$box getTechLayer] getName]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set side [expr {[$box yMax] >= $die_y ? "north" : [$box yMin] <= 0 ? "south" : [$box xMin] <= 0 ? "west" :
                  [$box xMax] >= $die_x ? "east" : "inside"}]
  if {[regexp {^host_} $name]} {
    set want north
    set layers M5
  } elseif {[regexp {^cl(\d)_} $name -> cluster]} {
    set want [expr {$cluster < 4 ? "west" : "east"}]
    set layers {M4 M6}
    set top [expr {[$core yMax] - ($cluster % 4) * $band}]
    if {$y > $top || $y < $top - $band} {
      lappend misplaced "$name outside the band of cluster $cluster"
    }
  } else {
    set want south
    set layers M5
    if {$name in {clk rst_n} && abs($x - $centre) > [ord::microns_to_dbu 5.0]} {
      lappend misplaced "$name [format %.1f [um [expr {$x - $centre}]]] um from the centre"
    }
  }
  if {$side ne $want || $layer ni $layers} {
    lappend misplaced "$name on the $side side on $layer"
  }
}
result [expr {[llength $misplaced] == 0}] "pin side, layer and order of [llength [$block getBTerms]] ports"
foreach line [lrange $misplaced 0 19] {
  puts "  $line"
}

# routing layers: signals M2 to M7, M8 and M9 supply only, supply pins on M9
set low [$block getMinRoutingLayer]
set high [$block getMaxRoutingLayer]
result [expr {$low == 2 && $high == 7}] "signal routing levels $low to $high, M2 to M7 planned"
set high_signal 0
foreach net [$block getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    foreach shape [$wire getShapes] {
      if {[[$shape getTechLayer] getRoutingLevel] > 7} {
        incr high_signal
      }
    }
  }
}
result [expr {$high_signal == 0}] "$high_signal signal shapes above M7"
foreach name {VDD VSS} {
  set net [$block findNet $name]
  set layers {}
  foreach pin [[$block findBTerm $name] getBPins] {
    foreach box [$pin getBoxes] {
      dict set layers [[$box getTechLayer] getName] 1
    }
  }
  result [expr {[dict keys $layers] eq "M9"}] "$name pins on [dict keys $layers]"
  set unconnected 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] eq [$net getSigType] && [$iterm getNet] ne $net} {
        incr unconnected
      }
    }
  }
  result [expr {$unconnected == 0}] "$unconnected supply pins off $name"
}

# scan chains: traced from each scan input through buffers to its output
proc next_loads {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found $inst
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[next_loads [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}

proc reaches_port {net name} {
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $name} {
      return 1
    }
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
      if {[reaches_port [[$inst findITerm Y] getNet] $name]} {
        return 1
      }
    }
  }
  return 0
}

proc clock_of {inst} {
  set net [[$inst findITerm CLK] getNet]
  while {1} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
        set input [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]
        set next [[$driver findITerm $input] getNet]
      }
    }
    if {$next eq ""} {
      return ""
    }
    set net $next
  }
}

# the port or the cell behind a net, through buffers and inverters
proc source_of {net} {
  foreach bterm [$net getBTerms] {
    return [list port [$bterm getName]]
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set inst [$iterm getInst]
      if {[regexp {^(BUF|HB|INV)} [[$inst getMaster] getName]]} {
        return [source_of [[$inst findITerm A] getNet]]
      }
      return [list inst $inst]
    }
  }
  return {none {}}
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
  if {[regexp {^(DFF|DHL|DLL)} [[$inst getMaster] getName]]} {
    result 0 "[$inst getName] is a flop without scan"
  }
}
set chains 0
set chained 0
set longest 0
for {set chain 0} {[$block findBTerm scan_in\[$chain\]] ne "NULL"} {incr chain} {
  set net [[$block findBTerm scan_in\[$chain\]] getNet]
  set length 0
  set clocks {}
  set last ""
  while {[llength [set loads [next_loads $net]]] == 1 && $length <= $scan_flops} {
    set last [lindex $loads 0]
    dict set clocks [clock_of $last] 1
    set net [[$last findITerm QN] getNet]
    incr length
  }
  set ends [reaches_port $net scan_out\[$chain\]]
  set where [expr {$ends ? "ends at" : "does not reach"}]
  result [expr {[llength $loads] == 0 && $ends && $length > 0 && $length <= 450 && [dict size $clocks] == 1}] \
    "chain $chain: $length flops on [dict keys $clocks], $where scan_out\[$chain\]"
  if {$last ne ""} {
    lassign [source_of [[$last findITerm D] getNet]] kind source
    set first_stage [expr {($kind eq "port" && $source in {rst_n presetn}) || ($kind eq "inst" &&
      [string match SDFH* [[$source getMaster] getName]] && [clock_of $source] ne [clock_of $last])}]
    result [expr {!$first_stage}] "chain $chain does not end on a synchronizer's first stage"
  }
  incr chains
  incr chained $length
  set longest [expr {max($longest, $length)}]
}
# every scan flop and clock gate takes its SE from scan_en, through buffers only
proc on_scan_enable {net} {
  global enable_nets
  if {$net eq "NULL"} {
    return 0
  }
  set name [$net getName]
  if {![dict exists $enable_nets $name]} {
    set found 0
    foreach bterm [$net getBTerms] {
      set found [expr {[$bterm getName] eq "scan_en"}]
    }
    foreach iterm [$net getITerms] {
      set driver [$iterm getInst]
      if {[$iterm isOutputSignal] && [regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
        set found [on_scan_enable [[$driver findITerm A] getNet]]
      }
    }
    dict set enable_nets $name $found
  }
  return [dict get $enable_nets $name]
}

set enable_nets {}
set off_enable 0
foreach inst [$block getInsts] {
  if {[regexp {^(SDFH|ICG)} [[$inst getMaster] getName]] && ![on_scan_enable [[$inst findITerm SE] getNet]]} {
    incr off_enable
  }
}
result [expr {$off_enable == 0}] "$off_enable scan flops or clock gates with SE not on scan_en"
result [expr {$chains == 44}] "$chains scan chains, 44 planned"
result [expr {$chained == $scan_flops}] "$chained of $scan_flops scan flops on a chain, longest chain $longest"

if {$failures} {
  puts "check_floorplan: $failures failures"
  exit 1
}
puts "check_floorplan: all passed"

# The scan flops of each clock as units of one or more flops. A synchronizer's stages form one unit, in order,
# so that no chain ends on a first stage and a first stage feeds nothing but its own second stage.
proc scan_units {} {
  set domain {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]]} {
      dict set domain $inst [driver_root [$inst findITerm CLK]]
    }
  }

  # synchronizer first stages: fed by an asynchronous reset or by a register of the other clock
  set units {}
  set taken {}
  dict for {inst clock} $domain {
    if {[dict exists $taken $inst]} {
      continue
    }
    set source [driver_root [$inst findITerm D]]
    if {$source in {rst_n presetn} || ([dict exists $domain $source] && [dict get $domain $source] ne $clock)} {
      set unit [list $inst]
      set stage $inst
      while {[set stage [next_stage [[$stage findITerm QN] getNet]]] ne ""} {
        if {[dict get $domain $stage] ne $clock || [dict exists $taken $stage]} {
          break
        }
        lappend unit $stage
      }
      foreach member $unit {
        dict set taken $member 1
      }
      dict lappend units $clock $unit
    }
  }
  dict for {inst clock} $domain {
    if {![dict exists $taken $inst]} {
      dict lappend units $clock [list $inst]
    }
  }
  if {[lsort [dict keys $units]] ne {clk pclk}} {
    error "scan: flops are clocked from [dict keys $units], not clk and pclk"
  }
  return $units
}

# After the clock tree the clk chains are stitched again, so that consecutive flops share a leaf clock driver
# wherever they can. A shift path between two branches of the tree sees their skew and needs hold buffers.
# The flops are split into columns as at placement, but a leaf's flops stay together and a leaf is split only
# where a column is full. The pclk chain stays as it is.
proc reorder_scan_chains {chains max_length} {
  set block [ord::get_db_block]
  set apb_chain [expr {$chains - 1}]

  # chain ends: the net behind each scan input's buffers, and each scan output's buffer
  set heads {}
  set sinks {}
  for {set chain 0} {$chain < $apb_chain} {incr chain} {
    set net [[$block findBTerm scan_in\[$chain\]] getNet]
    while {1} {
      set loads {}
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] != 1 || ![regexp {^(BUF|HB)} [[[lindex $loads 0] getMaster] getName]]} {
        break
      }
      set net [[[lindex $loads 0] findITerm Y] getNet]
    }
    lappend heads $net
    lappend sinks [scan_out_sink [$block findBTerm scan_out\[$chain\]]]
  }

  # old links off, and every buffer that drove nothing else
  set pins $sinks
  foreach inst [$block getInsts] {
    if {[string match SDFH* [[$inst getMaster] getName]] && [driver_root [$inst findITerm CLK]] eq "clk"} {
      lappend pins [$inst findITerm SI]
    }
  }
  set idle {}
  foreach pin $pins {
    if {[$pin getNet] ne "NULL"} {
      lappend idle [[$pin getNet] getName]
    }
    $pin disconnect
  }
  set head_names [lmap net $heads {$net getName}]
  set removed 0
  while {[llength $idle]} {
    set idle [lassign $idle name]
    set net [$block findNet $name]
    if {$net eq "NULL" || $name in $head_names || [$net getBTerms] ne ""} {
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
    if {$loaded || $driver eq "" || ![regexp {^(BUF|HB)} [[$driver getMaster] getName]]} {
      continue
    }
    set input [[$driver findITerm A] getNet]
    if {$input ne "NULL"} {
      lappend idle [$input getName]
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
    incr removed
  }

  # units by the leaf driver of their first flop
  set leaves {}
  set total 0
  foreach unit [dict get [scan_units] clk] {
    dict lappend leaves [[[lindex $unit 0] findITerm CLK] getNet] $unit
    incr total [llength $unit]
  }
  if {$total != [llength $pins] - $apb_chain} {
    error "scan: [expr {[llength $pins] - $apb_chain}] clk flops unlinked, $total in units"
  }
  if {$total > $apb_chain * $max_length} {
    error "scan: $total clk flops do not fit in $apb_chain chains of $max_length"
  }

  # Columns of equal length from west to east, with the leaves in the order of their mean x. A leaf that
  # straddles a column edge leaves its western units in the western column.
  set groups {}
  dict for {net units} $leaves {
    set sum 0
    foreach unit $units {
      incr sum [lindex [[lindex $unit 0] getLocation] 0]
    }
    lappend groups [list [expr {$sum / [llength $units]}] $units]
  }
  set columns {}
  set column {}
  set filled 0
  foreach group [lsort -integer -index 0 $groups] {
    set part {}
    foreach entry [lsort -integer -index 0 [lmap unit [lindex $group 1] {
      list [lindex [[lindex $unit 0] getLocation] 0] $unit
    }]] {
      lappend part [lindex $entry 1]
      incr filled [llength [lindex $entry 1]]
      if {$filled * $apb_chain >= ([llength $columns] + 1) * $total && [llength $columns] < $apb_chain - 1} {
        lappend column $part
        lappend columns $column
        set column {}
        set part {}
      }
    }
    if {[llength $part]} {
      lappend column $part
    }
  }
  lappend columns $column

  # columns to chains in the order of their scan inputs along the south edge
  set ports {}
  for {set chain 0} {$chain < $apb_chain} {incr chain} {
    lappend ports [list $chain [[[$block findBTerm scan_in\[$chain\]] getBBox] xMin]]
  }
  set ports [lsort -integer -index 1 $ports]

  set links 0
  set shared 0
  foreach column $columns port $ports {
    lassign $port chain cursor_x
    set cursor_y [[$block getCoreArea] yMin]

    # Each column runs up its western leaves and down its eastern ones, by the leaves' mean position. Within
    # a leaf the units follow a nearest-neighbour path from where the chain stands.
    set entries {}
    foreach part $column {
      set sum_x 0
      set sum_y 0
      foreach unit $part {
        lassign [[lindex $unit 0] getLocation] x y
        incr sum_x $x
        incr sum_y $y
      }
      lappend entries [list [expr {$sum_x / [llength $part]}] [expr {$sum_y / [llength $part]}] $part]
    }
    set middle [lindex [lsort -integer [lmap entry $entries {lindex $entry 0}]] [expr {[llength $entries] / 2}]]
    set up {}
    set down {}
    foreach entry $entries {
      if {[lindex $entry 0] < $middle} {
        lappend up $entry
      } else {
        lappend down $entry
      }
    }
    set order {}
    foreach entry [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
      set rest [lindex $entry 2]
      while {[llength $rest]} {
        set best ""
        for {set index 0} {$index < [llength $rest]} {incr index} {
          lassign [[lindex $rest $index 0] getLocation] x y
          set distance [expr {abs($x - $cursor_x) + abs($y - $cursor_y)}]
          if {$best eq "" || $distance < $best} {
            set best $distance
            set nearest $index
          }
        }
        lappend order {*}[lindex $rest $nearest]
        lassign [[lindex $rest $nearest end] getLocation] cursor_x cursor_y
        set rest [lreplace $rest $nearest $nearest]
      }
    }
    if {[llength $order] > $max_length} {
      error "scan: chain $chain of [llength $order] flops is longer than $max_length"
    }

    set net [lindex $heads $chain]
    set clock_nets {}
    set previous ""
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set clock [[$inst findITerm CLK] getNet]
      if {$previous ne ""} {
        incr links
        incr shared [expr {$clock eq $previous}]
      }
      dict set clock_nets $clock 1
      set previous $clock
      set net [[$inst findITerm QN] getNet]
    }
    [lindex $sinks $chain] connect $net
    puts "scan: chain $chain, [llength $order] clk flops on [dict size $clock_nets] leaf drivers"
  }
  puts [format "scan: %d of %d links join flops of one leaf driver (%.1f%%), %d buffers removed" $shared $links \
    [expr {100.0 * $shared / $links}] $removed]
}

# the input of the buffer that drives a scan output, or the port itself where it has none
proc scan_out_sink {bterm} {
  foreach iterm [[$bterm getNet] getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      return [[$iterm getInst] findITerm A]
    }
  }
  return $bterm
}

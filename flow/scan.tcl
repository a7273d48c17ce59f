# Every flop is a DFFHQNx1, whose scan twin SDFHx1 has the same CLK, D and QN pins. Each flop is replaced in
# place under its own name, so that equivalence still matches registers by name.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set scan_enable [[$block findBTerm scan_en] getNet]
  set replaced 0
  foreach inst [$block getInsts] {
    if {![regexp {^DFFHQNx1_ASAP7_75t_(\w+)$} [[$inst getMaster] getName] -> vt]} {
      continue
    }
    set name [$inst getName]
    set nets {}
    foreach pin {CLK D QN} {
      dict set nets $pin [[$inst findITerm $pin] getNet]
    }
    odb::dbInst_destroy $inst
    set scan [odb::dbInst_create $block [[ord::get_db] findMaster SDFHx1_ASAP7_75t_$vt] $name]
    dict for {pin net} $nets {
      [$scan findITerm $pin] connect $net
    }
    [$scan findITerm SE] connect $scan_enable
    incr replaced
  }

  # a flop of any other kind would be left out of the chains
  foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {[regexp {^(DFF|DHL|DLL|ASYNC|SDFL)} $master]} {
      error "scan: $master [$inst getName] has no scan twin"
    }
  }
  puts "scan: replaced $replaced flops"
}

# the port or register output that a pin is driven from, through buffers, inverters and clock gates
proc driver_root {iterm} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    return ""
  }
  foreach bterm [$net getBTerms] {
    return [$bterm getName]
  }
  foreach driver [$net getITerms] {
    if {![$driver isOutputSignal]} {
      continue
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      return [driver_root [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|INV|HB)} $master]} {
      return [driver_root [$inst findITerm A]]
    }
    return $inst
  }
  return ""
}

# the flop whose D a QN net feeds, alone and through at most one inverter or buffer
proc next_stage {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  if {[llength $loads] != 1 || [$net getBTerms] ne ""} {
    return ""
  }
  set load [lindex $loads 0]
  set inst [$load getInst]
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master] && [[$load getMTerm] getName] eq "D"} {
    return $inst
  }
  if {[regexp {^(BUF|INV)} $master]} {
    return [next_stage [[$inst findITerm Y] getNet]]
  }
  return ""
}

# Chains are stitched by location after global placement. The last chain holds the pclk flops and the others
# the clk flops; the constraints rely on that order. A synchronizer's stages stay together, in order, so that
# no chain ends on a first stage and a first stage feeds nothing but its own second stage.
proc stitch_scan_chains {chains max_length} {
  set block [ord::get_db_block]
  set apb_chain [expr {$chains - 1}]

  set domain {}
  set position {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} {
      continue
    }
    dict set domain $inst [driver_root [$inst findITerm CLK]]
    dict set position $inst [$inst getLocation]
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

  # split each domain into columns of nearly equal length; each column runs up its left half and down its right
  set columns {}
  foreach clock {clk pclk} count [list $apb_chain 1] {
    set sorted [lsort -integer -index 0 [lmap unit [dict get $units $clock] {
      list [lindex [dict get $position [lindex $unit 0]] 0] [lindex [dict get $position [lindex $unit 0]] 1] $unit
    }]]
    set total 0
    foreach entry $sorted {
      incr total [llength [lindex $entry 2]]
    }
    if {$total > $count * $max_length} {
      error "scan: $total $clock flops do not fit in $count chains of $max_length"
    }
    set filled 0
    set column {}
    set done 0
    foreach entry $sorted {
      lappend column $entry
      incr filled [llength [lindex $entry 2]]
      if {$filled * $count >= ($done + 1) * $total && $done < $count - 1} {
        lappend columns $column
        set column {}
        incr done
      }
    }
    lappend columns $column
  }

  set chain 0
  foreach column $columns {
    set middle [lindex [lindex $column [expr {[llength $column] / 2}]] 0]
    set up {}
    set down {}
    foreach entry $column {
      if {[lindex $entry 0] < $middle} {
        lappend up $entry
      } else {
        lappend down $entry
      }
    }
    set order {}
    foreach entry [concat [lsort -integer -index 1 $up] [lsort -integer -decreasing -index 1 $down]] {
      lappend order {*}[lindex $entry 2]
    }

    set scan_in [$block findBTerm scan_in\[$chain\]]
    set net [$scan_in getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block scan_in\[$chain\]]
      $scan_in connect $net
    }
    foreach inst $order {
      [$inst findITerm SI] connect $net
      set net [[$inst findITerm QN] getNet]
    }
    connect_scan_out [$block findBTerm scan_out\[$chain\]] $net
    puts "scan: chain $chain, [llength $order] [dict get $domain [lindex $order 0]] flops"
    incr chain
  }
}

# The RTL ties each scan output low. The chain's last QN takes the tie's place at the port's buffer, or at the
# port itself where it has none, and the tie goes.
proc connect_scan_out {bterm net} {
  set port_net [$bterm getNet]
  set sink $bterm
  foreach iterm [$port_net getITerms] {
    if {[$iterm isOutputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
      set sink [[$iterm getInst] findITerm A]
    }
  }
  set old [$sink getNet]
  $sink disconnect

  # Ports that shared one tie net were left without a buffer by buffer_ports (30 of 44 in run SG1), so the
  # chain's last flop drove the pin. Such a port gets its buffer here, beside the pin.
  if {$sink eq $bterm} {
    set block [$bterm getBlock]
    set index [string map {[ "" ] ""} [string range [$bterm getName] 8 end]]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx2_ASAP7_75t_R] scan_out_buffer_$index]
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    set x [expr {max([$core xMin], min([$core xMax], ([$pin xMin] + [$pin xMax]) / 2))}]
    set y [expr {max([$core yMin], min([$core yMax], ([$pin yMin] + [$pin yMax]) / 2))}]
    $buffer setLocation $x $y
    $buffer setPlacementStatus PLACED
    set port_net [odb::dbNet_create $block scan_out_port_$index]
    $bterm connect $port_net
    [$buffer findITerm Y] connect $port_net
    set sink [$buffer findITerm A]
  }
  $sink connect $net

  # The shared tie net can still carry this port's name, and a netlist written later would then drive the port
  # from both the tie and the chain.
  if {$old ne "NULL" && [$old getName] eq [$bterm getName]} {
    $old rename "scan_tie_[$old getId]"
  }
  if {$old ne "NULL" && [$old getBTerms] eq "" && [llength [$old getITerms]] == 1} {
    set tie [[lindex [$old getITerms] 0] getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      error "scan: [$bterm getName] was driven by [$tie getName], not a tie"
    }
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $old
  }
}

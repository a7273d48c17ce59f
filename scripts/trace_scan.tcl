set platform $::env(FLOW_HOME)/platforms/asap7
read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
suppress_message ORD 2011
read_verilog $::env(SCAN_NETLIST)
link_design dsb
set block [ord::get_db_block]
set failures 0

proc fail {message} {
  puts "FAIL $message"
  incr ::failures
}

# The scan inputs that a net reaches through buffers and inverters, each with its number of inversions,
# and the same for the named output port. A net on the way with more than one driver is listed too.
proc scan_loads {net port parity} {
  set found {}
  set drivers {}
  foreach bterm [$net getBTerms] {
    if {[$bterm getIoType] eq "INPUT"} {
      lappend drivers [$bterm getName]
    }
  }
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers "[[$iterm getInst] getName] ([[[$iterm getInst] getMaster] getName])"
    }
  }
  if {[llength $drivers] != 1} {
    lappend found [list short "net [$net getName] has [llength $drivers] drivers: [join $drivers {, }]"]
  }
  foreach bterm [$net getBTerms] {
    if {[$bterm getName] eq $port && [$bterm getIoType] eq "OUTPUT"} {
      lappend found [list port $parity]
    }
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
      lappend found [list $inst $parity]
    } elseif {[regexp {^(BUF|HB)} $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $port $parity]
    } elseif {[string match INV* $master]} {
      lappend found {*}[scan_loads [[$inst findITerm Y] getNet] $port [expr {!$parity}]]
    }
  }
  return $found
}

# the clock port behind a pin, through buffers, inverters and clock gates
proc clock_root {iterm} {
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
      return [clock_root [$inst findITerm CLK]]
    }
    if {[regexp {^(BUF|HB|INV)} $master]} {
      return [clock_root [$inst findITerm A]]
    }
    return [$inst getName]
  }
  return ""
}

set scan_flops 0
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {[string match SDFH* $master]} {
    incr scan_flops
  } elseif {[regexp {^(DFF|DHL|DLL|SDFL)} $master]} {
    fail "[$inst getName] ($master) cannot be on a chain"
  }
}

# Each chain is followed from its input. A flop inverts through QN, and an inverter on the way counts too.
set output [open $::env(SCAN_TRACE) w]
set chained {}
set longest 0
for {set chain 0} {[set scan_in [$block findBTerm scan_in\[$chain\]]] ne "NULL"} {incr chain} {
  set port scan_out\[$chain\]
  set net [$scan_in getNet]
  set length 0
  set inverted 0
  set clocks {}
  set state broken
  while {$net ne "NULL"} {
    set loads [scan_loads $net $port 0]
    set shorts [lsearch -all -inline -index 0 $loads short]
    set ports [lsearch -all -inline -index 0 $loads port]
    set flops [lsearch -all -inline -not -regexp -index 0 $loads {^(port|short)$}]
    if {[llength $shorts]} {
      fail "chain $chain: after $length flops [join [lmap short $shorts {lindex $short 1}] {, }]"
      break
    }
    if {[llength $flops] == 0 && [llength $ports] == 1} {
      set inverted [expr {$inverted ^ [lindex $ports 0 1]}]
      set state whole
      break
    }
    if {[llength $flops] != 1 || [llength $ports] != 0} {
      fail "chain $chain: after $length flops the chain reaches [llength $flops] scan inputs and\
        [llength $ports] times its output"
      break
    }
    lassign [lindex $flops 0] flop parity
    if {[dict exists $chained $flop]} {
      fail "chain $chain: [$flop getName] is already on chain [dict get $chained $flop]"
      break
    }
    dict set chained $flop $chain
    dict set clocks [clock_root [$flop findITerm CLK]] 1
    set inverted [expr {$inverted ^ $parity ^ 1}]
    incr length
    set net [[$flop findITerm QN] getNet]
  }
  if {$state eq "whole" && $length == 0} {
    fail "chain $chain: no flop between scan_in and scan_out"
    set state broken
  }
  if {$length > 500} {
    fail "chain $chain: $length flops, more than 500"
  }
  if {[dict size $clocks] > 1} {
    fail "chain $chain: flops on [join [dict keys $clocks] {, }]"
    set state broken
  }
  set clock [lindex [dict keys $clocks] 0]
  if {[dict size $clocks] == 1 && $clock ni {clk pclk}} {
    fail "chain $chain: clocked from '$clock'"
    set state broken
  }
  if {$state ne "whole"} {
    set length -1
  }
  set longest [expr {max($longest, $length)}]
  puts $output "$chain $length $inverted [expr {$clock eq "pclk"}]"
  puts [format "trace: chain %2d, %3d flops on %s, %s" $chain $length $clock \
    [expr {$inverted ? "inverting" : "not inverting"}]]
}
close $output

if {[dict size $chained] != $scan_flops} {
  fail "[expr {$scan_flops - [dict size $chained]}] of $scan_flops scan flops are on no chain"
}
puts "trace: $chain chains, [dict size $chained] of $scan_flops scan flops, longest chain $longest"
if {$failures} {
  puts "trace: $failures failures"
  exit 1
}

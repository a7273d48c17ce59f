set_thread_count 2
read_db $::env(IMPL_DB)
set block [ord::get_db_block]
set stage $::env(IMPL_STAGE)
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

# The specification's limits stand unless a tighter one is given.
proc limit {name specification} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return [expr {min($::env($name), $specification)}]
  }
  return $specification
}

# Buffers that repair, hold fixing and the clock tree add are told apart by the names that OpenROAD gives them.
set inserted {^((place|load_slew|wire|max_cap|max_length|split|rebuffer|clone|hold|clkload)\d+|(clkbuf|delaybuf)_)}
set cell_area 0.0
set tap_area 0.0
set inserted_area 0.0
set macro_area 0.0
set vt_count {R 0 L 0 SL 0}
set vt_area {R 0.0 L 0.0 SL 0.0}
set other {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^(FILLER|DECAP)} $name]} {
    continue
  }
  if {[string match TAPCELL* $name]} {
    set tap_area [expr {$tap_area + $area}]
    continue
  }
  if {[regexp $inserted [$inst getName]]} {
    set inserted_area [expr {$inserted_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
  if {[regexp {_ASAP7_75t_(R|L|SL)$} $name -> vt]} {
    dict incr vt_count $vt
    dict set vt_area $vt [expr {[dict get $vt_area $vt] + $area}]
  } else {
    dict incr other $name
  }
}

# Utilization of the core by standard cells, taps and macros. The 56% holds at global placement, before
# repair, hold and clock tree buffers, so a later stage reports it as a figure.
set core [$block getCoreArea]
set core_area [expr {[um [$core dx]] * [um [$core dy]]}]
set placed [expr {100.0 * ($cell_area + $tap_area + $macro_area) / $core_area}]
set total [expr {100.0 * ($cell_area + $inserted_area + $tap_area + $macro_area) / $core_area}]
set figure [format "utilization %.1f%% without inserted buffers, %.1f%% with them (cells %.0f, inserted %.0f,\
  taps %.0f, macros %.0f, core %.0f um2)" $placed $total $cell_area $inserted_area $tap_area $macro_area $core_area]
if {$stage eq "place"} {
  result [expr {abs($placed - 56.0) <= 2.0}] "$figure, target 56 +- 2"
} else {
  puts "INFO $figure; the 56% target applies at global placement"
}

# Vt mix by master name, over every standard cell but taps, fillers and decaps
set cells [expr {[dict get $vt_count R] + [dict get $vt_count L] + [dict get $vt_count SL]}]
if {[dict size $other]} {
  result 0 "standard cell masters without a Vt suffix: [join [dict keys $other] {, }]"
}
set slvt_limit [limit SLVT_LIMIT 32.0]
set slvt [expr {100.0 * [dict get $vt_count SL] / max($cells, 1)}]
result [expr {$cells > 0 && $slvt <= $slvt_limit}] [format "SLVT %.1f%% of %d cells, limit %.1f%%" \
  $slvt $cells $slvt_limit]
foreach vt {R L SL} {
  puts [format "     %-2s %6d cells %5.1f%%, %8.0f um2" $vt [dict get $vt_count $vt] \
    [expr {100.0 * [dict get $vt_count $vt] / max($cells, 1)}] [dict get $vt_area $vt]]
}

# clock tree: buffers and gates between each clock port and its sinks
proc clock_network {net} {
  set buffers 0
  set gates 0
  set sinks {}
  if {$net eq "NULL"} {
    return {0 0 {}}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match ICG* $master]} {
      lassign [clock_network [[$inst findITerm GCLK] getNet]] below_buffers below_gates below_sinks
      incr buffers $below_buffers
      incr gates [expr {1 + $below_gates}]
    } elseif {[regexp {^(BUF|INV|HB|CKINV|CLKBUF)} $master]} {
      lassign [clock_network [[$inst findITerm Y] getNet]] below_buffers below_gates below_sinks
      incr buffers [expr {1 + $below_buffers}]
      incr gates $below_gates
    } else {
      set below_sinks [list $iterm]
      set below_buffers 0
      set below_gates 0
    }
    lappend sinks {*}$below_sinks
  }
  return [list $buffers $gates $sinks]
}

set trees {}
foreach clock {clk pclk} {
  set net [[$block findBTerm $clock] getNet]
  lassign [clock_network $net] buffers gates sinks
  if {$stage eq "place"} {
    puts "INFO $clock net before the tree: $gates clock gates, [llength $sinks] sinks"
    continue
  }
  result [expr {$buffers > 0}] "$clock tree: $buffers buffers, $gates clock gates, [llength $sinks] sinks"
  if {$buffers > 0} {
    dict set trees $clock $sinks
  } else {
    puts "     $clock is ideal: the port drives [llength [$net getITerms]] pins, so no skew or latency is measured"
  }
}

# Latency is the clock's arrival at each register and macro clock pin at SS, with the propagated tree and
# without the OCV derate, so that the figures are the tree's own.
if {[dict size $trees]} {
  set platform $::env(FLOW_HOME)/platforms/asap7
  suppress_message STA 1111
  suppress_message STA 1212
  foreach lib [lsort [glob $::env(LIB_DIR)/*.lib]] {
    read_liberty $lib
  }
  read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
  source $platform/setRC.tcl
  set ::clock_tree_built 1
  read_sdc $::env(IMPL_SDC)
  unset_timing_derate

  # extracted wires of the routed block; any other database is timed on placement estimates
  if {[info exists ::env(IMPL_SPEF)] && $::env(IMPL_SPEF) ne ""} {
    read_spef $::env(IMPL_SPEF)
    puts "INFO parasitics from $::env(IMPL_SPEF)"
  } else {
    set_wire_rc -clock -layer M5
    estimate_parasitics -placement
    puts "INFO parasitics estimated from placement, so latency is lower than on routed wires"
  }

  set arrival {}
  set clock_pins [all_registers -clock_pins]
  foreach name [lsort -unique [lmap inst [$block getInsts] {
    expr {[[$inst getMaster] isBlock] ? [[$inst getMaster] getName] : [continue]}
  }]] {
    lappend clock_pins {*}[get_pins -of_objects [get_cells -filter "ref_name == $name" *] -filter "is_clock == 1"]
  }
  foreach pin $clock_pins {
    dict set arrival [sta::sta_to_db_pin $pin] [get_property $pin arrival_max_rise]
  }
}

set skew_limit [limit SKEW_LIMIT_PS 1e9]
set latency_limit [limit LATENCY_LIMIT_PS 1e9]
dict for {clock sinks} $trees {
  foreach group {registers macros} {
    set arrivals {}
    set unclocked 0
    foreach iterm $sinks {
      if {[[[$iterm getInst] getMaster] isBlock] != ($group eq "macros")} {
        continue
      }
      set value [expr {[dict exists $arrival $iterm] ? [dict get $arrival $iterm] : ""}]
      if {$value eq "" || abs($value) > 1e6} {
        incr unclocked
      } else {
        lappend arrivals $value
      }
    }
    if {[llength $arrivals] + $unclocked == 0} {
      continue
    }
    result [expr {$unclocked == 0}] \
      "$unclocked of [expr {[llength $arrivals] + $unclocked}] $clock [string trimright $group s] clock pins without an arrival"
    if {[llength $arrivals] == 0} {
      continue
    }
    set sorted [lsort -real $arrivals]
    set low [lindex $sorted 0]
    set high [lindex $sorted end]
    set mean [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
    set figures [format "%s %s: latency min %.1f, mean %.1f, max %.1f ps, skew %.1f ps" $clock $group \
      $low $mean $high [expr {$high - $low}]]
    set limits {}
    if {$latency_limit < 1e9} {
      lappend limits [format "latency at most %.0f ps" $latency_limit]
    }
    if {$skew_limit < 1e9} {
      lappend limits [format "skew at most %.0f ps" $skew_limit]
    }
    if {[llength $limits]} {
      result [expr {$high - $low <= $skew_limit && $high <= $latency_limit}] "$figures; [join $limits {, }]"
    } else {
      puts "INFO $figures; neither the specification nor the plan sets a limit"
    }
  }
}

if {$failures} {
  puts "check_implementation: $failures failures on $::env(IMPL_DB)"
  exit 1
}
puts "check_implementation: all passed on $::env(IMPL_DB)"

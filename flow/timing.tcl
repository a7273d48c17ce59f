# worst and total setup and hold slack over both corners, in reports/<stage>_slack.txt and the log
proc write_slack {stage} {
  set lines {}
  foreach {check path} {setup max hold min} {
    lappend lines [format "%-5s wns %8.1f ps, tns %10.1f ps" $check \
      [sta::time_sta_ui [sta::worst_slack_cmd $path]] [sta::time_sta_ui [sta::total_negative_slack_cmd $path]]]
  }
  set file [open $::env(BUILD_DIR)/reports/${stage}_slack.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

# rising clock edge at an instance's pin: late at the slow corner (max) or early at the fast one (min)
proc clock_arrival {inst pin side} {
  set vertex [lindex [[sta::find_pin "[$inst getName]/$pin"] vertices] 0]
  return [sta::time_sta_ui [[sta::vertex_worst_arrival_path_rf $vertex rise $side] arrival]]
}

# the clock port and the clock gate, if any, above a clock pin
proc clock_source {iterm} {
  set net [$iterm getNet]
  foreach bterm [$net getBTerms] {
    return [list [$bterm getName] {}]
  }
  foreach driver [$net getITerms] {
    if {[$driver isOutputSignal]} {
      set inst [$driver getInst]
      if {[string match ICG* [[$inst getMaster] getName]]} {
        return [list [lindex [clock_source [$inst findITerm CLK]] 0] $inst]
      }
      return [clock_source [$inst findITerm A]]
    }
  }
  return {}
}

# Clock arrival at the clk registers, free and gated, and at the macros, late at the slow corner and early at
# the fast one. report_clock_skew mixes both and counts the clock gates' own pins as sinks.
proc write_clock_latency {stage} {
  sta::worst_slack_cmd max
  sta::worst_slack_cmd min
  set groups {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {[string match SDFH* $master]} {
      lassign [clock_source [$inst findITerm CLK]] port gate
      if {$port ne "clk"} {
        continue
      }
      set group [expr {$gate eq "" ? "free" : "gated"}]
      set pin CLK
    } elseif {$master eq "fakeregfile_64x64"} {
      set group macro
      set pin wclk
    } else {
      continue
    }
    foreach side {max min} {
      dict lappend groups "$group $side" [clock_arrival $inst $pin $side]
    }
  }
  set lines [list [format "%-14s %6s %8s %8s %8s %8s" "clk arrival" count min mean median max]]
  foreach side {max min} corner {slow fast} {
    foreach group {free gated macro} {
      set values [lsort -real [dict get $groups "$group $side"]]
      set count [llength $values]
      lappend lines [format "%-14s %6d %8.1f %8.1f %8.1f %8.1f" "$group $corner" $count [lindex $values 0] \
        [expr {[tcl::mathop::+ {*}$values] / $count}] [lindex $values [expr {$count / 2}]] [lindex $values end]]
    }
  }
  set file [open $::env(BUILD_DIR)/reports/${stage}_latency.txt w]
  puts $file [join $lines \n]
  close $file
  puts [join $lines \n]
}

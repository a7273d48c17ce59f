# Detailed routing of the nets that a repair or a late change left without wires. The router can stop on a
# pin without an access point (DRT-1231) on a net that was not touched, when a changed cell's wires block it.
# That net's wires are then destroyed too and the routing run again, at most five times. The router stops
# after round ROUTE_ROUNDS, counted from 0, as in the detailed routing stage.
proc route_changed {report} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 5} {incr try} {
    if {![catch {detailed_route -output_drc $report -droute_end_iter $::env(ROUTE_ROUNDS) -verbose 1} message]} {
      return
    }
    if {![regexp {No access point for (.+)/([^ /]+) \(} $message -> inst_name term_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route_changed: $message names no instance"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL"} {
      error "route_changed: $message names an unconnected pin"
    }
    puts "route_changed: no access point on [$net getName], its wires destroyed, routing again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "route_changed: the router stopped five times on pins without access"
}


# Signal nets that a detailed-routing report names in its markers. The supply nets are left out: their wires
# belong to the grid. A name that the block lacks, or a report that names no net at all, stops the stage.
proc marker_nets {report} {
  set block [ord::get_db_block]
  set nets {}
  set markers 0
  set file [open $report]
  while {[gets $file line] >= 0} {
    if {![regexp {^\s*srcs:(.*)$} $line -> srcs]} {
      continue
    }
    incr markers
    foreach src [regexp -all -inline {\S+} $srcs] {
      if {![regexp {^net:(.+)$} $src -> name]} {
        continue
      }
      set net [$block findNet $name]
      if {$net eq "NULL"} {
        close $file
        error "marker_nets: $report names net $name, which the block lacks"
      }
      if {![$net isSpecial]} {
        dict set nets [$net getId] $net
      }
    }
  }
  close $file
  if {$markers == 0} {
    error "marker_nets: $report holds no marker"
  }
  return [dict values $nets]
}

# The router's schedule of rounds, one row a round from round 0, as drt::step_dr takes them: worker size in
# global-routing tiles, offset, maze iterations, costs of a violation, a marker and a fixed shape, marker decay,
# rip-up mode (0 nets at violations, 1 every net, 2 nets near violations, 3 only nets without wires) and whether
# guides are followed. No command prints it: the rows below were read from the router's memory by
# scripts/router_schedule.py, with openroad 26Q2, and must be read again when the router changes.
set router_schedule {
  {7 0 3 8 0 8 0.95 1 1}
  {7 -2 3 8 8 8 0.95 1 1}
  {7 -5 3 8 8 8 0.95 1 1}
  {7 0 8 8 32 16 0.95 0 0}
  {7 -1 8 8 32 16 0.95 0 0}
  {7 -2 8 8 32 16 0.95 0 0}
  {7 -3 8 8 32 16 0.95 0 0}
  {7 -4 8 8 32 16 0.95 0 0}
  {7 -5 8 8 32 16 0.95 0 0}
  {7 -6 8 8 32 16 0.95 0 0}
  {7 0 8 16 32 24 0.95 0 0}
  {7 -1 8 16 32 24 0.95 0 0}
  {7 -2 8 16 32 24 0.95 0 0}
  {7 -3 8 16 32 24 0.95 0 0}
  {7 -4 8 16 32 24 0.95 0 0}
  {7 -5 8 16 32 32 0.95 0 0}
  {7 -6 8 16 32 32 0.95 0 0}
  {7 -3 8 8 32 32 0.95 1 0}
  {7 0 8 32 32 32 0.95 0 0}
  {7 -1 8 32 32 32 0.95 0 0}
  {7 -2 8 32 32 80 0.95 0 0}
  {7 -3 8 32 32 80 0.95 0 0}
  {7 -4 8 32 32 80 0.95 0 0}
  {7 -5 8 8 32 80 0.95 2 0}
  {7 -6 8 32 32 80 0.95 0 0}
  {5 -2 8 8 32 80 0.95 1 0}
  {7 0 8 64 64 80 0.95 0 0}
  {7 -1 8 64 64 80 0.95 0 0}
  {7 -2 8 64 64 80 0.95 0 0}
  {7 -3 8 64 64 80 0.95 0 0}
  {7 -4 8 8 32 400 0.95 2 0}
  {7 -5 8 64 64 400 0.95 0 0}
  {7 -6 8 64 64 400 0.95 0 0}
  {3 -1 8 8 32 400 0.95 1 0}
  {7 0 8 128 128 400 0.95 0 0}
  {7 -1 8 128 128 400 0.95 0 0}
  {7 -2 8 128 128 400 0.95 0 0}
  {7 -3 8 8 32 400 0.95 2 0}
  {7 -4 8 128 128 400 0.95 0 0}
  {7 -5 8 128 128 400 0.95 0 0}
  {7 -6 8 128 128 800 0.99 0 0}
  {3 -2 8 8 32 800 0.99 1 0}
  {7 0 16 128 128 800 0.99 0 0}
  {7 -1 16 128 128 800 0.99 0 0}
  {7 -2 16 8 32 800 0.99 2 0}
  {7 -3 16 128 128 800 0.99 0 0}
  {7 -4 16 128 128 800 0.99 0 0}
  {7 -5 16 128 128 800 0.99 0 0}
  {7 -6 16 128 128 800 0.99 0 0}
  {3 0 8 8 32 800 0.99 1 0}
  {7 0 32 256 256 800 0.999 0 0}
  {7 -1 32 8 32 800 0.999 2 0}
  {7 -2 32 256 256 800 0.999 0 0}
  {7 -3 32 256 256 800 0.999 0 0}
  {7 -4 32 256 256 800 0.999 0 0}
  {7 -5 32 256 256 800 0.999 0 0}
  {7 -6 32 256 256 800 0.999 0 0}
  {3 -1 8 8 32 800 0.999 1 0}
  {7 0 64 8 32 800 0.999 2 0}
  {7 -1 64 512 512 800 0.999 0 0}
  {7 -2 64 512 512 800 0.999 0 0}
  {7 -3 64 512 512 800 0.999 0 0}
  {7 -4 64 512 512 800 0.999 0 0}
  {7 -5 64 512 512 800 0.999 0 0}
  {7 -6 64 512 512 800 0.999 0 0}
}

# A router call whose log goes with its error, since the router's errors hold only their code
proc router_call {script} {
  utl::teeStringBegin
  set failed [catch {uplevel 1 $script} message]
  set log [utl::teeStringEnd]
  if {$failed} {
    error "$message\n$log"
  }
  return $log
}

# The router resumed on routed wires at round FIRST of its schedule, to round LAST at most. A run started from a
# database has no record of the violations, so a first round in mode 3 keeps every wire, routes the nets without
# wires along their guides and finds the violations for the rounds after it. That round has no offset: with the
# offset of round 2, the router failed an assertion on its boundary pins. The rounds stop once none is left.
proc resume_rounds {first last report} {
  global router_schedule
  if {$first < 0 || $last >= [llength $router_schedule] || $first > $last} {
    error "resume_rounds: rounds $first to $last are outside the schedule's 0 to [expr {[llength $router_schedule] - 1}]"
  }
  router_call {detailed_route -single_step_dr -output_drc $report -verbose 1}
  set row [lindex $router_schedule $first]
  lset row 1 0
  lset row 7 3
  lset row 8 1
  set log [router_call {drt::step_dr {*}$row}]
  if {![regexp {.*Number of violations = (\d+)} $log -> count]} {
    error "resume_rounds: the incremental round reported no count of violations"
  }
  puts "resume_rounds: $count violations on the routed wires"
  for {set round $first} {$round <= $last && $count > 0} {incr round} {
    set log [router_call {drt::step_dr {*}[lindex $router_schedule $round]}]
    regexp {.*Number of violations = (\d+)} $log -> count
    puts "resume_rounds: round $round, $count violations"
  }
  drt::step_end
}

# resume_rounds, run again after destroying the wires of a net whose pin the router found without an access
# point (DRT-1231), as route_with_retry does for a whole run
proc route_resumed {first last report} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 5} {incr try} {
    if {![catch {resume_rounds $first $last $report} message]} {
      return
    }
    if {![regexp {Pin (\S+)/([^ /]+) does not have access point} $message -> inst_name term_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route_resumed: the router names $inst_name, which the block lacks"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL"} {
      error "route_resumed: $inst_name/$term_name is not connected"
    }
    puts "route_resumed: no access point on [$net getName], its wires destroyed, resuming again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "route_resumed: the router stopped five times on pins without access"
}

# The nets that a repair or a late change left without wires, routed in the incremental round, and the
# violations then repaired from round 3, the first to rip up only at violations, to round ROUTE_ROUNDS. A plain
# run of the router on a routed block spends its rounds 0 to 2 on every tile (about 30 minutes each in run J13).
proc route_changed {report} {
  route_resumed 3 $::env(ROUTE_ROUNDS) $report
}

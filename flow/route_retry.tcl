# Detailed routing on a database that already holds wires. The router can stop on a pin without an access
# point (DRT-1231) on a net that was not touched, when the wires beside it block the pin: in run J15, a second
# run of the router on J14's routed wires stopped so in its round 2. That net's wires are then destroyed and the
# routing run again, at most five times. The error that the router raises holds only its code, so the pin is
# read from the router's own log lines.
proc route_with_retry {args} {
  set block [ord::get_db_block]
  for {set try 1} {$try <= 5} {incr try} {
    utl::teeStringBegin
    set failed [catch {detailed_route {*}$args} message]
    set log [utl::teeStringEnd]
    if {!$failed} {
      return
    }
    if {![regexp {Pin (\S+)/([^ /]+) does not have access point} $log -> inst_name term_name]} {
      error $message
    }
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      error "route_with_retry: the router names $inst_name, which the block lacks"
    }
    set net [[$inst findITerm $term_name] getNet]
    if {$net eq "NULL"} {
      error "route_with_retry: $inst_name/$term_name is not connected"
    }
    puts "route_with_retry: no access point on [$net getName], its wires destroyed, routing again"
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  error "route_with_retry: the router stopped five times on pins without access"
}

# Detailed routing from ROUTE_FROM's database to ROUTE_TO's: the global routes (groute to route), or a second
# run of the router on routed wires (route to route_again).
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_retry.tcl
read_stage $::env(ROUTE_FROM)
set reports $::env(BUILD_DIR)/reports
set stage $::env(ROUTE_TO)

# A second run first destroys the wires of the nets that make's ROUTE_CLEAR names, so that its round 0 routes
# them anew: a net on which an earlier second run stopped without an access point. A name that the block
# lacks stops the stage.
if {$::env(ROUTE_FROM) ne "groute"} {
  foreach name [split [string trim [expr {[info exists ::env(ROUTE_CLEAR)] ? $::env(ROUTE_CLEAR) : ""}]]] {
    if {$name eq ""} {
      continue
    }
    set net [[ord::get_db_block] findNet $name]
    if {$net eq "NULL"} {
      error "droute: ROUTE_CLEAR names net $name, which the block lacks"
    }
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
    puts "droute: wires of $name destroyed before the run"
  }
}

# The router takes its layers, M2 to M7, from set_routing_layers in the floorplan stage.
# It stops after round ROUTE_END of its 64, counted from round 0: make gives ROUTE_ROUNDS, 35 unless told
# otherwise, to the first run. In run J5 the last violation, a signal wire beside the M3 landing of a
# rail-to-strap via stack, stood from round 32 to round 52 and beyond, while single rounds took up to 26 minutes.
# The violations are also written every fifth round, so that a run stopped early still shows where they lie.
route_with_retry -output_drc $reports/${stage}_drc.rpt -drc_report_iter_step 5 -droute_end_iter $::env(ROUTE_END) -verbose 1

# A routed database with violations is still written, since a late change starts from it. The count stands
# in the log and in reports/<stage>_drc.txt, and sign-off's routing check fails on it.
set violations [drt::detailed_route_num_drvs]
set file [open $reports/${stage}_drc.txt w]
puts $file "detailed route: $violations violations"
close $file
if {$violations > 0} {
  puts "droute: WARNING $violations violations left, listed in $reports/${stage}_drc.rpt"
}

check_antennas -report_file $reports/${stage}_antennas.txt

write_db $::env(BUILD_DIR)/$stage.odb

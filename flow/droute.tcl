# Detailed routing on the global routes.
source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/route_retry.tcl
read_stage groute
set reports $::env(BUILD_DIR)/reports

# The router takes its layers, M2 to M7, from set_routing_layers in the floorplan stage.
# It stops after round ROUTE_ROUNDS of its 64, counted from round 0, 35 unless make is told otherwise. In run J5
# the last violation, a signal wire beside the M3 landing of a rail-to-strap via stack, stood from round 32 to
# round 52 and beyond, while single rounds took up to 26 minutes.
# The violations are also written every fifth round, so that a run stopped early still shows where they lie.
route_with_retry -output_drc $reports/route_drc.rpt -drc_report_iter_step 5 -droute_end_iter $::env(ROUTE_ROUNDS) -verbose 1

# A routed database with violations is still written, since a resumed run or a late change starts from it. The
# count stands in the log and in reports/route_drc.txt, and sign-off's routing check fails on it.
set violations [drt::detailed_route_num_drvs]
set file [open $reports/route_drc.txt w]
puts $file "detailed route: $violations violations"
close $file
if {$violations > 0} {
  puts "droute: WARNING $violations violations left, listed in $reports/route_drc.rpt"
}

check_antennas -report_file $reports/route_antennas.txt

write_db $::env(BUILD_DIR)/route.odb

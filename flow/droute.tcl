source $::env(FLOW_DIR)/setup.tcl
read_stage groute
set reports $::env(BUILD_DIR)/reports

# The router takes its layers, M2 to M7, from set_routing_layers in the floorplan stage.
# Its first round took 35 minutes and 44 GB on 14 threads and left 236,443 violations (run G1), and each later
# round costs nearly as much while violations cover the die. This pass stops after rounds 0 and 1, so that
# sign-off runs on a routed database, and a later run of the router continues from its wires.
detailed_route -output_drc $reports/route_drc.rpt -droute_end_iter 1 -verbose 1

# A routed database with violations is still written, since a late change starts from it. The count stands
# in the log and in reports/route_drc.txt, and sign-off's routing check fails on it.
set violations [drt::detailed_route_num_drvs]
set file [open $reports/route_drc.txt w]
puts $file "detailed route: $violations violations"
close $file
if {$violations > 0} {
  puts "droute: WARNING $violations violations left, listed in $reports/route_drc.rpt"
}

check_antennas -report_file $reports/route_antennas.txt

write_db $::env(BUILD_DIR)/route.odb

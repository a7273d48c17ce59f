source $::env(FLOW_DIR)/setup.tcl
read_stage groute
set reports $::env(BUILD_DIR)/reports

# The router's first two rounds, which route every net afresh, are a stage of their own, so that detailed
# routing can be split between two sessions of the machine: on a slower machine the whole run took longer
# than one session allows. These rounds are those of an uninterrupted run.
detailed_route -output_drc $reports/route_start_drc.rpt -droute_end_iter 1 -verbose 1

set file [open $reports/route_start_drc.txt w]
puts $file "detailed route, rounds 0 and 1: [drt::detailed_route_num_drvs] violations"
close $file
write_db $::env(BUILD_DIR)/route_start.odb

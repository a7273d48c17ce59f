source $::env(FLOW_DIR)/setup.tcl
read_stage cts

# Where the tree stage's database overflows: global routing at the flow's capacity setting with three
# extra rounds, the congestion report written for scripts/congestion_image.py.
set reports $::env(BUILD_DIR)/reports
source $::env(FLOW_DIR)/routing.tcl
# The router starts its rounds again each time it drops a trunk net's rule, so the rule is taken off here.
foreach net [[ord::get_db_block] getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}
global_route -congestion_iterations 3 -allow_congestion -congestion_report_file $reports/groute_probe.rpt -verbose

set die [[ord::get_db_block] getDieArea]
set file [open $reports/groute_probe_die.txt w]
puts $file "[ord::dbu_to_microns [$die dx]] [ord::dbu_to_microns [$die dy]]"
close $file

source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl

# The SDC propagates the clocks only when this is set before it is read. Without it, run F5 timed and
# repaired this stage on ideal clocks.
set ::clock_tree_built 1
read_stage cts
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

source $::env(FLOW_DIR)/routing.tcl

# The trunk keeps its double width and spacing, from the tree stage. The router drops the rule from one net
# at a time when its rounds leave overflow and then starts them again, which took more than 40 minutes a net
# with 30 rounds (run H1).
global_route -congestion_iterations 10 -critical_nets_percentage 10 -allow_congestion \
  -congestion_report_file $reports/groute_congestion.rpt -verbose
estimate_parasitics -global_routing
write_slack groute_initial

# Slew, capacitance, setup and hold on the routed wires, with the router updated once for the whole repair
# rather than at every inserted buffer.
global_route -start_incremental
# The extraction of J6's routed database found 4,024 pins over the kit's slew limit at SS besides the clock
# gates' SE pins (median 348 ps against 320) that this repair had passed on the global routes' estimate, so
# it keeps 20% of slew and capacitance in hand.
repair_design -slew_margin 20 -cap_margin 20
repair_timing -setup -repair_tns 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# The incremental route keeps whatever overflow it meets and writes no congestion report, and the first
# route's rounds left 3 tracks over (run H4). The guides for detailed routing therefore come from a fresh
# route of the repaired netlist with more rounds, whose report decides whether detailed routing starts,
# together with the warning that an incremental route prints when it leaves congestion.
global_route -congestion_iterations 30 -critical_nets_percentage 10 -allow_congestion \
  -congestion_report_file $reports/groute_congestion_final.rpt -verbose

# Setup and hold once more on the fresh routes, which moved enough wires to take the first repair's -16.0 ps
# and +5.0 ps to -60.0 ps and -33.6 ps (run J17). A third route would move them again, so the incremental
# route keeps the fresh guides for every net that this repair leaves alone.
estimate_parasitics -global_routing
write_slack groute_fresh
global_route -start_incremental
repair_timing -setup -repair_tns 0
repair_timing -hold -hold_margin 5
detailed_placement
global_route -end_incremental -allow_congestion
global_connect

# ASAP7's technology LEF has no antenna rules, so this is expected to find nothing
if {[check_antennas -report_file $reports/groute_antennas.txt] > 0} {
  repair_antennas -iterations 5
  check_antennas -report_file $reports/groute_antennas.txt
}
check_placement -verbose

estimate_parasitics -global_routing
write_clock_latency groute
write_slack groute
write_summary groute

write_db $::env(BUILD_DIR)/groute.odb

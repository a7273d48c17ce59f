source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl

# The SDC propagates the clocks only when this is set before it is read. Without it, run F5 timed and
# repaired this stage on ideal clocks.
set ::clock_tree_built 1
read_stage cts
set_wire_rc -clock -layer M5
set reports $::env(BUILD_DIR)/reports

# Capacity kept back on every routing layer, from the congestion map of the first tree. At the platform's 0.25
# the router had not cleared its overflow after eleven extra rounds; two rounds left 7,982, mostly on M2, M4
# and M6 in the dense logic left of the centre (x 30 to 50 um, y 70 to 130 um). With 0.2 on M2 and 0.15 on
# M3 it had not cleared it after ten. At 0.10 it converges in seven, with M2 at 57% and M3 at 62%.
set_global_routing_layer_adjustment M2-M7 0.10

# The router could not keep double width and spacing on the tree within the tracks left: it dropped the rule
# one net a round, ten rounds each, down to the fourth level. The rule is taken off every net here, so the
# trunk is routed at the default width.
set block [ord::get_db_block]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
  }
}

# On the full netlist with the hold buffers of the tree the router still had overflow after sixteen extra rounds.
# The rounds are cut to ten and the overflow that is left goes to the congestion report and on to detailed
# routing, which then shows where the block is short of tracks.
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $reports/groute_congestion.rpt \
  -verbose
estimate_parasitics -global_routing
write_slack groute_initial

# slew, capacitance and fanout on the routed wires, then the moved cells' nets again
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -allow_congestion -congestion_report_file $reports/groute_congestion_design.rpt

# No timing repair here. On global-route parasitics every inserted buffer reroutes its nets at once: setup
# repair had not finished its first pass after eight minutes (run F5), nor hold repair after 30 minutes on
# 1,970 endpoints at -54.8 ps (run G1). Both are left to a repair on the extracted routed database.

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

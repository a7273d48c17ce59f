source $::env(FLOW_DIR)/setup.tcl
read_stage place

# Signal wires as extracted from the routed block of run G2: over 4,749 sampled nets their capacitance was 1.1
# times the platform's estimate below 5 um, 1.25 at 5 to 20 um and 1.35 to 1.47 above, where the routes run on
# M2 and M3 with detours. The estimate is raised to 1.3 times the capacitance and 1.4 times the resistance, so
# that repair buffers long nets for the wire that they will get.
set_wire_rc -signal -resistance 4.52e-2 -capacitance 2.25e-1
estimate_parasitics -placement

# slew, capacitance and fanout, then setup at the slow corner
repair_design
repair_timing -setup
global_connect

estimate_parasitics -placement
write_summary repair

write_db $::env(BUILD_DIR)/repair.odb

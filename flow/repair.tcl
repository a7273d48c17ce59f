source $::env(FLOW_DIR)/setup.tcl
read_stage place
estimate_parasitics -placement

# slew, capacitance and fanout, then setup at the slow corner
repair_design
repair_timing -setup
global_connect

estimate_parasitics -placement
write_summary repair

write_db $::env(BUILD_DIR)/repair.odb

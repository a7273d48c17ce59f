source $::env(FLOW_DIR)/setup.tcl
read_stage place
estimate_parasitics -placement

# slew, capacitance and fanout, then setup at the slow corner
repair_design
repair_timing -setup -setup_margin 0 -repair_tns 100
global_connect

estimate_parasitics -placement
report_design_area
report_tns
report_wns

write_db $::env(BUILD_DIR)/repair.odb

source $::env(FLOW_DIR)/setup.tcl
read_stage repair

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
report_design_area
report_tns
report_wns

write_db $::env(BUILD_DIR)/dplace.odb

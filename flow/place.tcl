source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
read_stage pdn

# A buffer at every port. buffer_ports leaves out scan_en, which case analysis holds.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Routability-driven, since the logic below the macro rows reached 55 to 62% and detailed routing did not
# converge there (run G2). The padding is kept by every later legalization, from read_stage.
# The placer's own congestion estimate is kept: judging it by the global router (-routability_use_grt) ended
# in a floating-point exception in the legalizer during timing-driven buffering (run H2).
global_placement -timing_driven -routability_driven -density 0.62 -pad_left 1 -pad_right 1

# chains by location, and buffers at their inputs
stitch_scan_chains 44 450
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# supply pins of the new buffers
global_connect

estimate_parasitics -placement
write_summary place
check_setup -verbose

write_db $::env(BUILD_DIR)/place.odb

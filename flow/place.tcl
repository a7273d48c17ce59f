source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/scan.tcl
read_stage pdn

# A buffer at every port. buffer_ports leaves out scan_en, which case analysis holds.
buffer_ports -buffer_cell BUFx2_ASAP7_75t_R
insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net scan_en -buffer_name scan_en_buffer -net_name scan_en_buffered

# Routability-driven, judged by the global router at the flow's capacity setting, which sees the western corner
# of the lookup logic where the placer's own estimate did not (run J3). The padding is kept by every later
# legalization, from read_stage.
# One timing-driven round only, early: the second one, after the router-driven inflation, ends in a
# floating-point exception in the legalizer while it buffers (runs H2 and J1).
source $::env(FLOW_DIR)/routing.tcl
global_placement -timing_driven -routability_driven -routability_use_grt -timing_driven_net_reweight_overflow {64} \
  -density 0.62 -pad_left 1 -pad_right 1

# chains by location, and buffers at their inputs
stitch_scan_chains 44 450
buffer_ports -inputs -buffer_cell BUFx2_ASAP7_75t_R

# supply pins of the new buffers
global_connect

estimate_parasitics -placement
write_summary place
check_setup -verbose

write_db $::env(BUILD_DIR)/place.odb

# functional mode, times in ps and loads in fF

create_clock -name clk -period 1000 [get_ports clk]
create_clock -name pclk -period 10000 [get_ports pclk]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 10 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# scan shift is off in this mode
set_case_analysis 0 [get_ports scan_en]

# on-chip variation
set_timing_derate -early -cell_delay -net_delay 0.95
set_timing_derate -late -cell_delay -net_delay 1.05

# the macro has a typical view only, so it takes twice the margin
set_timing_derate -early -cell_delay 0.90 [get_lib_cells */fakeregfile_64x64]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells */fakeregfile_64x64]

# port drivers and loads
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 5 [all_outputs]

# port budgets count from the mean clock arrival at the registers
source /opt/signoff/sdc.tcl
set core_clock [at_mean_arrival clk]
set apb_clock [at_mean_arrival pclk]

# host link
set_input_delay {*}$core_clock -max 400 [get_ports -filter "direction == input" host_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" host_*]
set_output_delay {*}$core_clock -max 400 [get_ports -filter "direction == output" host_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" host_*]

# clusters
set_input_delay {*}$core_clock -max 550 [get_ports -filter "direction == input" cl*_*]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" cl*_*]
set_output_delay {*}$core_clock -max 550 [get_ports -filter "direction == output" cl*_*]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" cl*_*]

# apb
set_input_delay {*}$apb_clock -max 5000 [get_ports -filter "direction == input" apb_*]
set_input_delay {*}$apb_clock -min 0 [get_ports -filter "direction == input" apb_*]
set_output_delay {*}$apb_clock -max 5000 [get_ports -filter "direction == output" apb_*]
set_output_delay {*}$apb_clock -min 0 [get_ports -filter "direction == output" apb_*]

# scan ports; the last chain holds the pclk flops, every other chain clk flops
set apb_chain 43
set core_scan {}
for {set chain 0} {$chain < $apb_chain} {incr chain} {
  lappend core_scan scan_in\[$chain\] scan_out\[$chain\]
}
set_input_delay {*}$core_clock -max 500 [get_ports -filter "direction == input" [concat scan_en $core_scan]]
set_input_delay {*}$core_clock -min 0 [get_ports -filter "direction == input" [concat scan_en $core_scan]]
set_output_delay {*}$core_clock -max 500 [get_ports -filter "direction == output" $core_scan]
set_output_delay {*}$core_clock -min 0 [get_ports -filter "direction == output" $core_scan]
set_input_delay {*}$apb_clock -max 5000 [get_ports scan_in\[$apb_chain\]]
set_input_delay {*}$apb_clock -min 0 [get_ports scan_in\[$apb_chain\]]
set_output_delay {*}$apb_clock -max 5000 [get_ports scan_out\[$apb_chain\]]
set_output_delay {*}$apb_clock -min 0 [get_ports scan_out\[$apb_chain\]]

# The resets enter through synchronizers. Their input delays only keep the ports clocked for check_setup,
# and the exceptions below replace them.
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$apb_clock 0 [get_ports presetn]

# rst_n and presetn are asynchronous, so only their wire delay to the first synchronizer stage is bounded
set_max_delay 1000 -ignore_clock_latency -from [get_ports {rst_n presetn}]
# no hold check on the asynchronous resets, whose synchronizers resolve any arrival
set_false_path -hold -from [get_ports {rst_n presetn}]

# clk and pclk are asynchronous and every crossing goes through a synchronizer or is data held behind a
# synchronized handshake, so the delay from clk to pclk is bounded to one core period
set_max_delay 1000 -ignore_clock_latency -from [get_clocks clk] -to [get_clocks pclk]
# the same bound from pclk to clk
set_max_delay 1000 -ignore_clock_latency -from [get_clocks pclk] -to [get_clocks clk]
# no hold check from clk to pclk, since the receiving synchronizer or handshake resolves any arrival
set_false_path -hold -from [get_clocks clk] -to [get_clocks pclk]
# no hold check from pclk to clk, for the same reason
set_false_path -hold -from [get_clocks pclk] -to [get_clocks clk]

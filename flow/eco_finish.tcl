source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_stage groute
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# Only the nets that the change touched lack detailed wires. If the router stops on a pin without access
# (DRT-1231) on a net that was not touched, that net's wires are destroyed too and the routing run again.
source $::env(FLOW_DIR)/route_resume.tcl
route_changed $reports/eco_route_drc.rpt
set violations [drt::detailed_route_num_drvs]
set file [open $reports/eco_route_drc.txt w]
puts $file "detailed route: $violations violations"
close $file
if {$violations > 0} {
  puts "eco_finish: WARNING $violations violations left, listed in $reports/eco_route_drc.rpt"
}
check_antennas -report_file $reports/eco_antennas.txt

# fillers and supplies as in the frozen flow's last stage
set_placement_padding -global -left 0 -right 0
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose
global_connect
set open 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type ni {POWER GROUND}} {
      continue
    }
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne $type} {
      incr open
    }
  }
}
if {$open > 0} {
  error "eco_finish: $open supply pins are not on a supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# extraction with the frozen flow's rules and layer values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $build/final.spef
}

report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold_endpoints.txt
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/final_path.txt
write_clock_latency final
write_slack final

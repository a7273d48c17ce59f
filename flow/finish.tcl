source $::env(FLOW_DIR)/setup.tcl
source $::env(FLOW_DIR)/timing.tcl
set ::clock_tree_built 1
read_stage route_repair
set build $::env(BUILD_DIR)
set reports $build/reports
set block [ord::get_db_block]

# Fillers close every gap once the block is routed, with the legalizer's padding lifted. The decaps of the kit
# are all an even number of sites wide, so they could not fill the odd gaps ahead of routing (DPL-0002).
set_placement_padding -global -left 0 -right 0
filler_placement {FILLER_ASAP7_75t_* FILLERxp5_ASAP7_75t_*}
check_placement -verbose

# supplies of every cell, fillers and taps included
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
  error "finish: $open supply pins are not on a supply net"
}
check_power_grid -net VDD
check_power_grid -net VSS

# The database and the DEF are written before extraction, which drops the router's patches.
write_db $build/final.odb
write_def $build/final.def
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $build/final.v

# The platform gives M8 and M9 no resistance. These are the extraction rules' values.
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

# One set of extraction rules serves both corners. A database without detailed wires, such as one taken
# straight from global routing, is timed on the global routes instead, and the log says so.
if {[design_is_routed]} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $build/final.spef
  foreach corner {slow fast} {
    read_spef -corner $corner $build/final.spef
  }
} else {
  puts "finish: WARNING the block is not routed, so timing uses global-route estimates"
  estimate_parasitics -global_routing
}

report_clock_skew -setup > $reports/final_skew.txt
report_clock_skew -hold >> $reports/final_skew.txt
report_checks -path_delay max -group_path_count 10 -format end > $reports/final_endpoints.txt
report_checks -path_delay min -group_path_count 10 -format end > $reports/final_hold_endpoints.txt
report_checks -path_delay max -fields {slew capacitance fanout} > $reports/final_path.txt
write_clock_latency final
write_slack final

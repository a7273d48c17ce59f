set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW_DIR)
set_thread_count $::env(NUM_CORES)
read_db $::env(VIEW_DB)

# Every layer that the block draws on is obstructed over the whole block, except M9. M9 holds only the
# supply straps, which are the block's pins, and a top joins them by running its own M9 straps over them,
# which a full obstruction would make a short.
write_abstract_lef -bloat_occupied_layers $view/dsb.lef
set file [open $view/dsb.lef]
set lef [read $file]
close $file
set obstructions [string first "\n  OBS\n" $lef]
if {$obstructions < 0
    || ![regsub {\n +LAYER M9 ;\n +RECT [^;]*;} [string range $lef $obstructions end] {} tail]} {
  error "views: no M9 obstruction in $view/dsb.lef"
}
set file [open $view/dsb.lef w]
puts -nonewline $file [string range $lef 0 [expr {$obstructions - 1}]]$tail
close $file

# netlists, the second with supply pins and taps
write_verilog -remove_cells {TAPCELL* FILLER* DECAP*} $view/dsb.v
write_verilog -include_pwr_gnd -remove_cells {FILLER*} $view/dsb_power.v

# The kit has one set of extraction rules, so the slow and the fast SPEF are one extraction.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $view/dsb_slow.spef
file copy -force $view/dsb_slow.spef $view/dsb_fast.spef

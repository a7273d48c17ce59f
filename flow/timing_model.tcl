set platform $::env(FLOW_HOME)/platforms/asap7
set view $::env(VIEW_DIR)
set corner $::env(VIEW_CORNER)
set_thread_count $::env(NUM_CORES)

# the kit's adder cells time some arcs from their own outputs
suppress_message STA 1212

# Only this corner's cells are read, because with several corners loaded every model takes the slow
# clock-to-output. The macro has a typical view only.
foreach lib [lsort [glob $::env(BUILD_DIR)/lib/[dict get {ss slow tt typical ff fast} $corner]/*.lib]] {
  read_liberty $lib
}
read_liberty $platform/lib/NLDM/fakeregfile_64x64.lib
read_db $::env(VIEW_DB)

# The model leaves out the constraints' port drivers. write_timing_model adds a port's driving cell to every
# arc from that port, and a top counts its own drivers again, so its hold would look better than it is.
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(FLOW_SDC)

# write_timing_model leaves the derates out, so each arc is the late path without them. The SPEF is read
# after the constraints, because read before them it put every clock-to-output arc about 18 ps above that
# path at SS. The typical model reads the slow SPEF, the same extraction as the fast one.
read_spef $view/dsb_[expr {$corner eq "ff" ? "fast" : "slow"}].spef
write_timing_model -library_name dsb_$corner -cell_name dsb $view/dsb_$corner.lib

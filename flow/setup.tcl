set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(NUM_CORES)

# the kit's slow and fast views differ in a few arcs of the XOR cells
suppress_message STA 1111
suppress_message STA 1212

# slow and fast corners; the macro has a typical view only, so both corners read it
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [lsort [glob $::env(BUILD_DIR)/lib/$corner/*.lib]] {
    read_liberty -corner $corner $lib
  }
  read_liberty -corner $corner $platform/lib/NLDM/fakeregfile_64x64.lib
}

proc read_constraints {} {
  set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFLQ* DHL* DLL*}
  source $::platform/setRC.tcl
  read_sdc $::env(FLOW_SDC)
}

proc read_stage {name} {
  read_db $::env(BUILD_DIR)/$name.odb
  read_constraints
}

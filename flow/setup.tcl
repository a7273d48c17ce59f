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
  set_placement_padding -global -left 1 -right 1
}

# area, utilization and setup slack of a stage's database, in reports/<stage>.txt
proc write_summary {stage} {
  set block [ord::get_db_block]
  set cells 0
  set cell_area 0.0
  set macro_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set area [expr {[ord::dbu_to_microns [$master getWidth]] * [ord::dbu_to_microns [$master getHeight]]}]
    if {[$master isBlock]} {
      set macro_area [expr {$macro_area + $area}]
    } else {
      set cell_area [expr {$cell_area + $area}]
      incr cells
    }
  }
  set core [$block getCoreArea]
  set core_area [expr {[ord::dbu_to_microns [$core dx]] * [ord::dbu_to_microns [$core dy]]}]
  set file [open $::env(BUILD_DIR)/reports/$stage.txt w]
  puts $file [format "cells %d, %.0f um2; macros %.0f um2; utilization %.1f%%" $cells $cell_area $macro_area \
    [expr {100.0 * ($cell_area + $macro_area) / $core_area}]]
  puts $file [format "setup wns %.1f ps, tns %.1f ps" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
  close $file
}

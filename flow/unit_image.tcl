read_db $::env(IMAGE_DB)

# registers in the colour of their unit, other cells left plain
gui::set_display_controls "*" visible false
gui::set_display_controls "Layers/*" visible true
gui::set_display_controls "Instances/*" visible true
gui::set_display_controls "Misc/Scale bar" visible true
set groups {
  u_tracker 0
  u_wb_table 1
  g_cluster 2
  u_buf_write 3
  u_host_out 4
  u_bcast 5
  u_lookup 6
  u_rsp_sched 6
  u_wb_admit 6
  u_host_in 7
  u_regs 7
  u_apb 7
}
foreach inst [[ord::get_db_block] getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  set unit [lindex [split [$inst getName] .] 0]
  regsub {\\?\[.*} $unit "" unit
  if {[dict exists $groups $unit]} {
    gui::highlight_inst [$inst getName] [dict get $groups $unit]
  }
}

set die [[ord::get_db_block] getDieArea]
set area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] {ord::dbu_to_microns $value}]
save_image -area $area -width 1200 $::env(IMAGE_PNG)
exit

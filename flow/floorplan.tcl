set build $::env(BUILD_DIR)
set platform $::env(FLOW_HOME)/platforms/asap7

read_lef $platform/lef/asap7_tech_1x_201209.lef
foreach vt {R L SL} {
  read_lef $platform/lef/asap7sc7p5t_28_${vt}_1x_220121a.lef
}
read_lef $platform/lef/fakeregfile_64x64.lef
source $::env(FLOW_DIR)/setup.tcl
read_verilog $build/synth.v
link_design dsb
read_constraints

# slowest paths of the netlist, without wires
report_checks -path_delay max -group_path_count 10 -format end > $build/reports/synth_endpoints.txt
report_checks -path_delay max -fields {fanout} > $build/reports/synth_path.txt

# buffers that ABC put in for fanout; placement and repair buffer again where the wires are known
remove_buffers

# Outline. At global placement the scan netlist with the write register stage holds 14,516 um2 of standard
# cells, port buffers and taps (run J9), and the macros 4,213 um2. At 56% that is a core of 33,445 um2. The core
# is 3,085 sites by 742 rows (166.59 x 200.34 um, 56.1%), the nearest size at which the die with its 1.08 um
# margin is exactly 1.2 to 1 (168.75 x 202.50 um, 34,172 um2).
set core_width 166.59
set core_height 200.34
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$core_width + $margin}] [expr {$core_height + $margin}]]
source $platform/openRoad/make_tracks.tcl
set_routing_layers -signal M2-M7 -clock M4-M7

set block [ord::get_db_block]
set core [$block getCoreArea]
set core_x [ord::dbu_to_microns [$core xMin]]
set core_top [ord::dbu_to_microns [$core yMax]]
set core_right [ord::dbu_to_microns [$core xMax]]

# Macros: two rows of nine, each row four mirrored pairs around a shared pin channel and the mask macro in the
# middle. A channel holds its pair's write registers, about 150 flops or 55 um2, in 8.6 um of rows beside the
# macros, and leaves the rest for the 416 pin wires.
set macro_width 8.36
set macro_height 28.0
set channel 10.8
set halo 1.08
set row_width [expr {9 * $macro_width + 5 * $channel}]
set row_x [expr {$core_x + round(($core_width - $row_width) / 2 / 0.432) * 0.432}]

# x offset of each slot in a row, with its orientation; MY turns the pins to the right edge
set slots {}
set x 0.0
foreach slot {0 1 2 3 mask 4 5 6 7} {
  if {$slot eq "mask"} {
    set x [expr {$x + $channel}]
    dict set slots mask [list $x R0]
    set x [expr {$x + $macro_width}]
  } elseif {$slot % 2 == 0} {
    dict set slots $slot [list $x MY]
    set x [expr {$x + $macro_width + $channel}]
  } else {
    dict set slots $slot [list $x R0]
    set x [expr {$x + $macro_width}]
  }
}

# Row heights on the 0.048 um M4 track pitch, so that the macro pins sit on tracks. The north band above the
# snoop-data row holds the host registers and skid buffers, about 1,300 flops. At 16 um it was a fifth full
# (run G2) while the logic below the macro rows sat at 55 to 62%, so it is cut to 12 um.
set north_band 12.0
set row_gap 6.0
set upper_y [expr {round(($core_top - $north_band - $macro_height) / 0.048) * 0.048}]
set lower_y [expr {round(($upper_y - $row_gap - $macro_height) / 0.048) * 0.048}]
set row_y [dict create snoop $upper_y wb $lower_y]

foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne "fakeregfile_64x64"} {
    continue
  }
  set name [$inst getName]
  if {![regexp {u_(snoop|wb)_buffer\.(?:g_data\\?\[(\d)\\?\]|u_(mask)_ram)} $name -> buffer index mask]} {
    error "macro $name belongs to no buffer slot"
  }
  lassign [dict get $slots "$index$mask"] offset orient
  place_macro -macro_name $name -location [list [expr {$row_x + $offset}] [dict get $row_y $buffer]] \
    -orientation $orient -exact
  $inst setPlacementStatus FIRM
}

# rows and taps; rows beside the macros stop at the halo
tapcell -distance 30 -tapcell_master TAPCELL_ASAP7_75t_R -endcap_master TAPCELL_ASAP7_75t_R \
  -halo_width_x $halo -halo_width_y $halo

# pins
proc ports {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary $names]
}

# spread pins evenly between two points of an edge, on the routing tracks of the layers given in turn
proc place_edge_pins {names side from to layers} {
  set die [[ord::get_db_block] getDieArea]
  set step [expr {($to - $from) / [llength $names]}]
  set position [expr {$from + $step / 2}]
  set count 0
  foreach name $names {
    set layer [lindex $layers [expr {$count % [llength $layers]}]]
    set pitch [expr {$layer eq "M6" ? 0.064 : 0.048}]
    set offset [expr {$layer eq "M6" ? 0.016 : 0.012}]
    set track [expr {$offset + round(($position - $offset) / $pitch) * $pitch}]
    set width [expr {$layer eq "M6" ? 0.032 : 0.024}]
    switch $side {
      north {place_pin -pin_name $name -layer $layer -pin_size [list $width 0.2] \
               -location [list $track [expr {[ord::dbu_to_microns [$die yMax]] - 0.1}]]}
      south {place_pin -pin_name $name -layer $layer -pin_size [list $width 0.2] -location [list $track 0.1]}
      west  {place_pin -pin_name $name -layer $layer -pin_size [list 0.2 $width] -location [list 0.1 $track]}
      east  {place_pin -pin_name $name -layer $layer -pin_size [list 0.2 $width] \
               -location [list [expr {[ord::dbu_to_microns [$die xMax]] - 0.1}] $track]}
    }
    set position [expr {$position + $step}]
    incr count
  }
}

# host link along the north edge: snoops, data, then headers
place_edge_pins [concat [ports host_snp_*] [ports host_dat_*] [ports host_rsp_*]] north $core_x $core_right M5

# clusters 0 to 3 down the west edge and 4 to 7 down the east edge, cluster 0 and 4 at the north end
set band [expr {$core_height / 4}]
for {set slot 0} {$slot < 4} {incr slot} {
  set top [expr {$core_top - $slot * $band}]
  set bottom [expr {$top - $band}]
  place_edge_pins [ports cl${slot}_*] west $top $bottom {M4 M6}
  place_edge_pins [ports cl[expr {$slot + 4}]_*] east $top $bottom {M4 M6}
}

# south edge: core clock and reset at the centre, the APB to the right of them, scan chains on both sides
set centre [expr {($core_width + 2 * $margin) / 2}]
set left_scan {}
set right_scan {}
for {set chain 0} {$chain < 43} {incr chain} {
  if {$chain < 22} {
    lappend left_scan scan_in\[$chain\] scan_out\[$chain\]
  } else {
    lappend right_scan scan_in\[$chain\] scan_out\[$chain\]
  }
}
place_edge_pins {clk rst_n} south [expr {$centre - 0.48}] [expr {$centre + 0.48}] M5
place_edge_pins $left_scan south $core_x [expr {$centre - 2.0}] M5
place_edge_pins [concat pclk presetn [ports apb_*] {scan_in[43] scan_out[43]} scan_en $right_scan] south \
  [expr {$centre + 2.0}] $core_right M5

# Headroom for the late change above the snoop-data mask macro and its channel: cells fill at most 40% of it.
# The late change's script removes the blockage.
set mask_x [expr {$row_x + [lindex [dict get $slots mask] 0]}]
set eco_bottom [expr {$upper_y + $macro_height + $halo}]
set eco [odb::dbBlockage_create $block \
  [ord::microns_to_dbu [expr {$mask_x - $channel}]] [ord::microns_to_dbu $eco_bottom] \
  [ord::microns_to_dbu [expr {$mask_x + $macro_width + $channel}]] [ord::microns_to_dbu [expr {$eco_bottom + 6.0}]]]
$eco setMaxDensity 40

# scan flops
source $::env(FLOW_DIR)/scan.tcl
replace_scan_flops

write_db $build/floorplan.odb

source $::env(FLOW_DIR)/setup.tcl
read_stage repair

# The legalizer takes every placement blockage as hard: it would empty the late change's area and find the taps
# there outside a row. Marked soft, the blockage keeps the density that global placement left in it.
foreach blockage [[ord::get_db_block] getBlockages] {
  if {[$blockage getMaxDensity] < 100} {
    $blockage setSoft
  }
}

detailed_placement
optimize_mirroring
check_placement -verbose

estimate_parasitics -placement
write_summary dplace

write_db $::env(BUILD_DIR)/dplace.odb

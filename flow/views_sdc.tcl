source $::env(FLOW_DIR)/setup.tcl
read_db $::env(VIEW_DB)
foreach corner {slow fast} {
  read_spef -corner $corner $::env(VIEW_DIR)/dsb_$corner.spef
}

# The constraints source the sign-off helpers and take the port budgets from the tree's mean arrival as they
# are read, so the hand-off copy is written out from the routed block, with its reference pins.
set ::clock_tree_built 1
read_sdc constraints/dsb_$::env(VIEW_MODE).sdc
write_sdc -no_timestamp $::env(VIEW_DIR)/dsb_$::env(VIEW_MODE).sdc

source $::env(FLOW_DIR)/balance_clocks.tcl
detailed_placement

# constraints after the tree
# the port budgets count from the mean arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

repair_timing_helper
detailed_placement

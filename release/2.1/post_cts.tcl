source $::env(FLOW_DIR)/balance_clocks.tcl
detailed_placement

# constraints after the tree
# the port budgets count from the mean arrival at the registers, which exists only once the
# tree is built, so the constraints are read again before the repair that the flow skipped.
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)

repair_timing_helper -setup

# hold with delay cells
# every buffer is barred for the hold repair alone, since the repair takes a delay cell only where
# no buffer is left to it
set_dont_use $::env(HOLD_BARRED_BUFFERS)
repair_timing_helper -hold {*}$::env(HOLD_REPAIR_ARGS)
unset_dont_use $::env(HOLD_BARRED_BUFFERS)

detailed_placement
source $::env(FLOW_DIR)/clock_roots.tcl

# the block's own edits of the built tree, ahead of the timing that counts
# from it
foreach hook $::env(CLOCK_TREE_TCL) {
  source $hook
}

# port budgets count from the tree's mean arrival, so the constraints are
# read again now that the tree exists, and timing is repaired against them
set ::clock_tree_built 1
source $::env(LINK_SDC)
estimate_parasitics -placement
repair_timing_helper
detailed_placement
check_placement -verbose
global_connect

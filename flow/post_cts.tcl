# ===========================================================================
# post_cts.tcl    port budgets against the built tree, then repair
# ===========================================================================

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before any repair
set ::clock_tree_built 1
read_sdc $::env(CONSTRAINTS_SDC)
estimate_parasitics -placement

repair_timing_helper
detailed_placement
check_placement -verbose

# Tree and repair buffers
global_connect

# ===========================================================================
# cts_repair.tcl    repair after the clock tree, by mode
# ===========================================================================

source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/reset_nets.tcl
hold_reset_trees 1

# ---------------------------------------------------------------------------
# Functional setup and hold
# ---------------------------------------------------------------------------

# Port budgets count from the registers' mean clock arrival, which exists only
# once the tree is built, so the constraints are read again before any repair
set ::clock_tree_built 1
read_mode func
estimate_parasitics -placement
report_mode "Tree before repair"

repair_timing_helper
detailed_placement

# ---------------------------------------------------------------------------
# Shift hold
# ---------------------------------------------------------------------------

# Setup is not repaired in shift, whose period is 40 ns, and a hold buffer
# that costs functional setup shows in the check below
read_mode shift
estimate_parasitics -placement
report_mode "Tree before shift repair"
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_NS) -verbose
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_mode "Tree after shift repair"

# ---------------------------------------------------------------------------
# Functional check
# ---------------------------------------------------------------------------

# The stage's SDC, which global routing reads, is written from this mode
read_mode func
estimate_parasitics -placement
report_mode "Tree after repair"

hold_reset_trees 0

# Tree and repair buffers
global_connect

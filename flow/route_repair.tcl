# ===========================================================================
# route_repair.tcl    repair with global-route parasitics, by mode
# ===========================================================================

# The routed-database repair judges a resized cell's net by wire-load models
# (EST-0027), and on run clean_a777694 it took 71 of the flow's 124 minutes.
# The bulk of the repair is done here instead, where every net has a global
# route and its parasitics, with the routed repair's slew and capacitance
# margins and a setup margin for the step from global route to extraction.
# The stock repair of this stage is skipped (SKIP_INCREMENTAL_REPAIR).

source $::env(FLOW_DIR)/modes.tcl
source $::env(FLOW_DIR)/reset_nets.tcl
placement_hold_restore "global-route antenna repair"
hold_reset_trees 1
set ::clock_tree_built 1
set_dont_use $::env(DONT_USE_CELLS)

# The estimate from global routes keeps the nets that an edit has marked
# invalid, such as those of the stage's antenna diodes, and the resizer then
# stops with EST-0104 (run p2). A placement estimate clears the marks first.
proc global_route_parasitics {} {
  estimate_parasitics -placement
  estimate_parasitics -global_routing
}

# ---------------------------------------------------------------------------
# Functional repair
# ---------------------------------------------------------------------------

read_mode func
global_route_parasitics
report_mode "Global route before repair"

repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_route_parasitics
report_mode "Global route after design repair"

repair_timing -setup -hold -setup_margin $::env(ROUTE_SETUP_MARGIN_NS) \
  -hold_margin $::env(REPAIR_HOLD_MARGIN_NS) -repair_tns 100 -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental

# ---------------------------------------------------------------------------
# Shift hold
# ---------------------------------------------------------------------------

read_mode shift
global_route_parasitics
report_mode "Global route before shift repair"
repair_timing -hold -hold_margin $::env(REPAIR_HOLD_MARGIN_NS) -verbose
global_route -start_incremental
detailed_placement
global_route -end_incremental
global_route_parasitics
report_mode "Global route after shift repair"

# ---------------------------------------------------------------------------
# Functional check
# ---------------------------------------------------------------------------

# The stage's SDC, which routing reads, is written from this mode
read_mode func
global_route_parasitics
report_mode "Global route after repair"
report_check_types -max_slew -max_capacitance -max_fanout -violators
hold_reset_trees 0
write_guides $::env(RESULTS_DIR)/route.guide

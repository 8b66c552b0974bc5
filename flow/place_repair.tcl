# ===========================================================================
# place_repair.tcl    reset trees and repair of the placement by mode
# ===========================================================================

source $::env(FLOW_DIR)/modes.tcl
set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]

# ---------------------------------------------------------------------------
# Port buffers and reset trees
# ---------------------------------------------------------------------------

source $::env(FLOW_DIR)/port_buffers.tcl
move_port_buffers $::env(PORT_BUFFER_REACH_UM)
detailed_placement

source $::env(FLOW_DIR)/reset_tree.tcl
source $::env(FLOW_DIR)/reset_nets.tcl
hold_reset_trees 1

# ---------------------------------------------------------------------------
# Scan enable
# ---------------------------------------------------------------------------

# scan_en is held constant by case analysis in both modes, so neither the
# flow's port buffering nor any repair buffers it, and unbuffered its 10,277
# loads stopped the global-route antenna check for over 30 minutes (run
# clean3). It is released here for one repair of slew, capacitance and fanout.
unset_case_analysis [get_ports scan_en]
estimate_parasitics -placement
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
detailed_placement

# ---------------------------------------------------------------------------
# Functional setup
# ---------------------------------------------------------------------------

# The flow repairs setup only after the clock tree. The wide selects of the
# search and the stream decisions then leave chains of the smallest buffers
# on long wires, so the placed design is sized and buffered here, at the slow
# corner with estimated parasitics, and legalized again.
read_mode func
estimate_parasitics -placement
report_mode "Placement before repair"
repair_timing -setup -setup_margin 0.05 -skip_last_gasp
detailed_placement

# ---------------------------------------------------------------------------
# Shift report
# ---------------------------------------------------------------------------

# Hold is repaired from the clock tree on, since ideal clocks here would ask
# for buffers that the tree's latency makes needless (743 on run p1). Both
# modes are reported.
read_mode shift
estimate_parasitics -placement
report_mode "Placement"

optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

hold_reset_trees 0
source $::env(FLOW_DIR)/supplies.tcl

# ---------------------------------------------------------------------------
# Result
# ---------------------------------------------------------------------------

# The stage's own reports time the mode read last
read_mode func
estimate_parasitics -placement
report_mode "Placement after repair"
report_worst_slack -max -digits 3
report_tns -digits 3

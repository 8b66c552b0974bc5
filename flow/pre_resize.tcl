# ===========================================================================
# pre_resize.tcl    spare cells and fanout room ahead of placement repair
# ===========================================================================

set_max_fanout $::env(PLACE_MAX_FANOUT) [current_design]
source $::env(FLOW_DIR)/spares.tcl

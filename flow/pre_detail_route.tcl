# ===========================================================================
# pre_detail_route.tcl    status of FIRM and LOCKED cells before routing
# ===========================================================================

# The stage repairs antennas after routing, which sets the cells on the
# repaired nets to PLACED; post_detail_route.tcl sets them back
source $::env(FLOW_DIR)/placement_hold.tcl
placement_hold_record

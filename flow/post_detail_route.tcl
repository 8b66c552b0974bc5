# ===========================================================================
# post_detail_route.tcl    FIRM and LOCKED cells back after antenna repair
# ===========================================================================

placement_hold_restore "detailed-route antenna repair"

# ===========================================================================
# place_repair.tcl    setup repair on the detailed placement
# ===========================================================================

# The flow repairs setup only after the clock tree. The wide selects of the
# search and the stream decisions then leave chains of the smallest buffers
# on long wires, so the placed design is sized and buffered here, at the slow
# corner with estimated parasitics, and legalized again.
estimate_parasitics -placement
repair_timing -setup -setup_margin 0.05 -skip_last_gasp

detailed_placement
optimize_mirroring
utl::info FLW 12 "Placement violations [check_placement -verbose]."

source $::env(FLOW_DIR)/supplies.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 3
report_tns -digits 3

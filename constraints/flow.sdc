# ===========================================================================
# flow.sdc    functional constraints with scan_en timed, for the flow
# ===========================================================================

# With scan_en held at 0 the flow would never see the shift paths between
# neighbouring scan flops and would leave their hold unrepaired. The flow
# therefore times scan_en as an input, and sign-off holds it by case analysis
# in each mode.
set scan_en_timed 1
source constraints/func.sdc

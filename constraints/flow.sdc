# ===========================================================================
# flow.sdc    functional constraints as the flow's stock steps read them
# ===========================================================================

# The stock steps and the clock tree hook read one SDC by name, and each stage
# hands the constraints it last read to the next, so the flow keeps this file
# as the functional mode. The repair hooks read func.sdc and shift.sdc in turn
# (flow/modes.tcl), so that the flow repairs and reports the sign-off modes.
source constraints/func.sdc

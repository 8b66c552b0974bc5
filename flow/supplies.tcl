# ===========================================================================
# supplies.tcl    supply pins of cells added since the power grid
# ===========================================================================

# Buffers and resized cells from repair have no supply connections until the
# global connection rules of the power grid are applied again
global_connect

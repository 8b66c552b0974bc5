# ===========================================================================
# views.sdc    functional constraints for the hand-off timing views
# ===========================================================================

# As func.sdc, without set_driving_cell on the inputs: in a timing view the
# integrating level's own drivers take its place, and a driving cell on the
# clock ports would be counted into every arc.
set views_without_drivers 1
source constraints/func.sdc

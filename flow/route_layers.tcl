# ===========================================================================
# route_layers.tcl    global-route capacity of Metal5
# ===========================================================================

# Two gcells above the gap between the south cost SRAMs (x 778 to 785 um,
# y 216 to 230 um) needed 21 horizontal tracks against 20 once scan_en was
# buffered at placement (GRT-0116 on run clean4). Horizontal room there is
# Metal3, which the pin access of the SRAM channels needs, and Metal5, which
# only the SRAMs' macro grid also uses, so global routing may take more of
# Metal5 than the floorplan's 0.15 leaves it.
set_global_routing_layer_adjustment Metal5 0.05

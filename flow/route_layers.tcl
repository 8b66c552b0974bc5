# ===========================================================================
# route_layers.tcl    global-route capacity and wire parasitics
# ===========================================================================

# The stage's antenna repair, ahead of route_repair.tcl, sets the cells on
# its nets to PLACED: their status is taken here and set back there
source $::env(FLOW_DIR)/placement_hold.tcl
placement_hold_record

# ---------------------------------------------------------------------------
# Capacity
# ---------------------------------------------------------------------------

# Two gcells above the gap between the south cost SRAMs (x 778 to 785 um,
# y 216 to 230 um) needed 21 horizontal tracks against 20 once scan_en was
# buffered at placement (GRT-0116 on run clean4). Horizontal room there is
# Metal3, which the pin access of the SRAM channels needs, and Metal5, which
# only the SRAMs' macro grid also uses, so global routing may take more of
# Metal5 than the floorplan's 0.15 leaves it.
set_global_routing_layer_adjustment Metal5 0.05

# ---------------------------------------------------------------------------
# Wire parasitics
# ---------------------------------------------------------------------------

# The platform's values give Metal5 half the capacitance of Metal2 to Metal4,
# which the extraction rules treat alike, and leave out sign-off's scaling by
# corner, so the winner's long Metal5 nets of run clean4 extracted at 2.3
# times their estimate. Capacitance (fF/um before scaling) is fitted to
# clean4's extraction, with Metal5 raised from 0.18 to 0.20 for the nets above
# the south cost SRAMs. Resistance (ohm/um, ohm a via) is the rules' and the LEF's.
set wire_capacitance {
  Metal2  0.118
  Metal3  0.146
  Metal4  0.144
  Metal5  0.200
}
set wire_resistance 0.44
set via_resistance  20.0

foreach {corner scale} {slow 1.12 fast 0.88} {
  foreach {layer capacitance} $wire_capacitance {
    set_layer_rc -corner $corner -layer $layer \
      -resistance [expr {$wire_resistance * 1e-3}] \
      -capacitance [expr {$capacitance * $scale * 1e-3}]
  }
  foreach via {Via1 Via2 Via3 Via4} {
    set_layer_rc -corner $corner -via $via -resistance [expr {$via_resistance * 1e-3}]
  }
}

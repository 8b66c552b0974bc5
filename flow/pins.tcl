# ===========================================================================
# pins.tcl    port regions on the die edges
# ===========================================================================

set block [ord::get_db_block]
set dbu   [$block getDbUnitsPerMicron]
set die   [$block getDieArea]

proc sram_box {unit} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [regexp "(^|\[./\])${unit}\[./\]" [$inst getName]]} {
      return [$inst getBBox]
    }
  }
  error "pins: no SRAM for $unit"
}

proc port_names {patterns} {
  set names {}
  foreach port [get_ports $patterns] {
    lappend names [get_full_name $port]
  }
  return $names
}

# ---------------------------------------------------------------------------
# Sensor streams: west, at the mouth of the census channel
# ---------------------------------------------------------------------------

set upper [sram_box u_census_left]
set lower [sram_box u_census_right]
set_io_pin_constraint -region [format "left:%.3f-%.3f" \
    [expr {double([$lower yMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]] \
  -pin_names [port_names {s_left_* s_right_*}]

# ---------------------------------------------------------------------------
# Depth stream: east, at the mouth of the phase channel
# ---------------------------------------------------------------------------

set upper [sram_box u_phase_0]
set lower [sram_box u_phase_1]
set_io_pin_constraint -region [format "right:%.3f-%.3f" \
    [expr {double([$lower yMax]) / $dbu}] [expr {double([$upper yMin]) / $dbu}]] \
  -pin_names [port_names {m_depth_*}]

# ---------------------------------------------------------------------------
# AHB-Lite, clocks, resets and scan: south, east of cost_2
# ---------------------------------------------------------------------------

# The first 40 um east of cost_2 stay free of pins, above its keep-out
set start [expr {double([[sram_box u_cost_2] xMax]) / $dbu + 40.0}]
set_io_pin_constraint -region [format "bottom:%.3f-%.3f" $start [expr {double([$die xMax]) / $dbu - 40.0}]] \
  -pin_names [port_names {clk rst_n hclk hresetn hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata* scan_*}]

# ===========================================================================
# common.tcl    derates, drivers and crossings of both modes
# ===========================================================================

# ---------------------------------------------------------------------------
# Uncertainty and derates
# ---------------------------------------------------------------------------

set_clock_uncertainty -setup 0.26 [get_clocks {clk hclk}]
set_clock_uncertainty -hold  0.05 [get_clocks {clk hclk}]

set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late  1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late  1.05 -net_delay

# ---------------------------------------------------------------------------
# Drivers and loads
# ---------------------------------------------------------------------------

# The hand-off views are written without drivers (views.sdc)
if {![info exists views_without_drivers]} {
  set_driving_cell -lib_cell sg13g2_buf_4 -pin X [all_inputs]
}
set_load 0.020 [all_outputs]

# ---------------------------------------------------------------------------
# Reference arrivals
# ---------------------------------------------------------------------------

source /opt/signoff/sdc.tcl
set core_arrival [at_mean_arrival clk]
set bus_arrival  [at_mean_arrival hclk]

# ---------------------------------------------------------------------------
# Settings and status crossing
# ---------------------------------------------------------------------------

# clk and hclk are unrelated. Only the handshake's request, acknowledge and
# snapshot data cross, and the two-flop synchronizers take each control. Every
# crossing is bounded by one core period, so the snapshot settles well before the
# synchronized acknowledge samples it, and has no hold check
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks clk]  -to [get_clocks hclk]
set_max_delay -ignore_clock_latency $clk_period -from [get_clocks hclk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks clk]  -to [get_clocks hclk]
set_false_path -hold -from [get_clocks hclk] -to [get_clocks clk]

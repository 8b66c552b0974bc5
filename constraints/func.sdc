# ===========================================================================
# func.sdc    functional mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 8.51 [get_ports clk]
create_clock -name hclk -period 20.0 [get_ports hclk]

set clk_period 8.51

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Scan is off in functional operation: scan_en holds every clock gate and scan
# flop on its functional input, scan_mode keeps the reset synchronizers and SRAMs in use
if {![info exists scan_en_timed]} {
  set_case_analysis 0 [get_ports scan_en]
}
set_case_analysis 0 [get_ports scan_mode]

# ---------------------------------------------------------------------------
# Uncertainty, derates, drivers and crossings
# ---------------------------------------------------------------------------

source constraints/common.tcl

# ---------------------------------------------------------------------------
# Sensor streams (clk)
# ---------------------------------------------------------------------------

set sensor_inputs  [get_ports {s_left_tdata[*] s_left_tvalid s_left_tuser s_left_tlast
                               s_right_tdata[*] s_right_tvalid s_right_tuser s_right_tlast}]
set sensor_outputs [get_ports {s_left_tready s_right_tready}]

set_input_delay  {*}$core_arrival -max 3.4 $sensor_inputs
set_input_delay  {*}$core_arrival -min 0.0 $sensor_inputs
set_output_delay {*}$core_arrival -max 3.4 $sensor_outputs
set_output_delay {*}$core_arrival -min 0.0 $sensor_outputs

# ---------------------------------------------------------------------------
# Depth stream (clk)
# ---------------------------------------------------------------------------

set depth_inputs  [get_ports {m_depth_tready}]
set depth_outputs [get_ports {m_depth_tdata[*] m_depth_tvalid m_depth_tuser m_depth_tlast}]

set_input_delay  {*}$core_arrival -max 4.25 $depth_inputs
set_input_delay  {*}$core_arrival -min 0.0  $depth_inputs
set_output_delay {*}$core_arrival -max 4.25 $depth_outputs
set_output_delay {*}$core_arrival -min 0.0  $depth_outputs

# ---------------------------------------------------------------------------
# AHB-Lite (hclk)
# ---------------------------------------------------------------------------

set bus_inputs  [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready}]
set bus_outputs [get_ports {hreadyout hresp hrdata[*]}]

set_input_delay  {*}$bus_arrival -max 9.0 $bus_inputs
set_input_delay  {*}$bus_arrival -min 0.0 $bus_inputs
set_output_delay {*}$bus_arrival -max 9.0 $bus_outputs
set_output_delay {*}$bus_arrival -min 0.0 $bus_outputs

# ---------------------------------------------------------------------------
# Scan ports
# ---------------------------------------------------------------------------

# The scan ports carry no functional data. Chains 0 to 6 are timed on clk and
# chain 7 on hclk at half a period, so that the last flop of each chain keeps
# a bounded path to its port
set core_scan_inputs  [get_ports {scan_in[0] scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6]}]
set core_scan_outputs [get_ports {scan_out[0] scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]

set_input_delay  {*}$core_arrival -max [expr {$clk_period / 2}] $core_scan_inputs
set_input_delay  {*}$core_arrival -min 0.0 $core_scan_inputs
set_output_delay {*}$core_arrival -max [expr {$clk_period / 2}] $core_scan_outputs
set_output_delay {*}$core_arrival -min 0.0 $core_scan_outputs

set_input_delay  {*}$bus_arrival -max 10.0 [get_ports {scan_in[7]}]
set_input_delay  {*}$bus_arrival -min 0.0  [get_ports {scan_in[7]}]
set_output_delay {*}$bus_arrival -max 10.0 [get_ports {scan_out[7]}]
set_output_delay {*}$bus_arrival -min 0.0  [get_ports {scan_out[7]}]

# scan_en is static in both modes and is timed in the flow only to expose the
# shift paths, so its own tree gets the whole period
if {[info exists scan_en_timed]} {
  set_input_delay {*}$core_arrival 0.0 [get_ports scan_en]
}

# ---------------------------------------------------------------------------
# Core reset
# ---------------------------------------------------------------------------

# rst_n is asynchronous to every clock and only enters the reset synchronizer.
# Its path there is bounded by one core period and has no hold check, since
# the synchronizer releases the reset on clk
set_max_delay -ignore_clock_latency $clk_period -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

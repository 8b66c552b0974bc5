# ===========================================================================
# shift.sdc    scan shift mode constraints
# ===========================================================================

# ---------------------------------------------------------------------------
# Clocks
# ---------------------------------------------------------------------------

create_clock -name clk  -period 40.0 [get_ports clk]
create_clock -name hclk -period 40.0 [get_ports hclk]

set clk_period 40.0

# ---------------------------------------------------------------------------
# Test controls
# ---------------------------------------------------------------------------

# Shift mode: scan_en selects the scan inputs and opens every clock gate,
# scan_mode bypasses the reset synchronizers and parks the SRAMs
set_case_analysis 1 [get_ports scan_en]
set_case_analysis 1 [get_ports scan_mode]

# The tester holds the core reset released while shifting. scan_mode routes
# rst_n around its synchronizer to every core flop, so it must not move
set_case_analysis 1 [get_ports rst_n]

# ---------------------------------------------------------------------------
# Uncertainty, derates, drivers and crossings
# ---------------------------------------------------------------------------

source constraints/common.tcl

# ---------------------------------------------------------------------------
# Ports
# ---------------------------------------------------------------------------

# The tester drives and samples every port at the shift clock, scan_in and
# scan_out of chain 7 on hclk and the others on clk
set core_inputs  [get_ports {s_left_tdata[*] s_left_tvalid s_left_tuser s_left_tlast
                             s_right_tdata[*] s_right_tvalid s_right_tuser s_right_tlast
                             m_depth_tready scan_in[0] scan_in[1] scan_in[2] scan_in[3]
                             scan_in[4] scan_in[5] scan_in[6]}]
set core_outputs [get_ports {s_left_tready s_right_tready m_depth_tdata[*] m_depth_tvalid
                             m_depth_tuser m_depth_tlast scan_out[0] scan_out[1] scan_out[2]
                             scan_out[3] scan_out[4] scan_out[5] scan_out[6]}]
set bus_inputs   [get_ports {hresetn hsel haddr[*] htrans[*] hwrite hsize[*] hwdata[*] hready scan_in[7]}]
set bus_outputs  [get_ports {hreadyout hresp hrdata[*] scan_out[7]}]

set_input_delay  {*}$core_arrival -max 10.0 $core_inputs
set_input_delay  {*}$core_arrival -min 0.0  $core_inputs
set_output_delay {*}$core_arrival -max 10.0 $core_outputs
set_output_delay {*}$core_arrival -min 0.0  $core_outputs

set_input_delay  {*}$bus_arrival  -max 10.0 $bus_inputs
set_input_delay  {*}$bus_arrival  -min 0.0  $bus_inputs
set_output_delay {*}$bus_arrival  -max 10.0 $bus_outputs
set_output_delay {*}$bus_arrival  -min 0.0  $bus_outputs

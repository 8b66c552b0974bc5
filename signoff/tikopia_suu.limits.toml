# ----------------------------------------------------------------------------
# tikopia_suu.limits.toml    sign-off limits from the specification
# ----------------------------------------------------------------------------

kind  = "block"
kit   = "ihp-sg13g2"
cells = 31000

[limits]
ir_drop_pct = 3

[routing]
top_layer        = "TopMetal1"
top_supply_layer = "TopMetal1"

# ----------------------------------------------------------------------------
# Clocks
# ----------------------------------------------------------------------------

[[timing.clock]]
name           = "clk"
modes          = ["func"]
period_ns      = 8.51
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "hclk"
modes          = ["func"]
period_ns      = 20.0
uncertainty_ns = [0.05, 0.26]

[[timing.clock]]
name           = "*"
modes          = ["shift"]
period_ns      = 40.0
uncertainty_ns = [0.05, 0.26]

# ----------------------------------------------------------------------------
# Ports
# ----------------------------------------------------------------------------

[[timing.port]]
name      = "s_*"
modes     = ["func"]
input_ns  = [0.0, 3.4]
output_ns = [0.0, 3.4]

[[timing.port]]
name      = "m_*"
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

[[timing.port]]
name      = ["hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*", "hready", "hreadyout", "hresp", "hrdata*"]
modes     = ["func"]
input_ns  = [0.0, 9.0]
output_ns = [0.0, 9.0]

[[timing.port]]
name    = "*"
driver  = "sg13g2_buf_4"
load_ff = 20

# ----------------------------------------------------------------------------
# Goals
# ----------------------------------------------------------------------------

[[goal]]
figure = "bench_mpixel_per_s"
min    = 9.2

# The outline frozen with the RTL: die 2,506.56 x 1,670.76 um, 1.5:1, at 46%
# starting utilization
[[goal]]
figure = "die_area_um2"
min    = 4187000
max    = 4189000

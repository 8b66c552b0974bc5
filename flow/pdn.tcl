# ===========================================================================
# pdn.tcl    power grid with SRAM macro grid
# ===========================================================================

# ---------------------------------------------------------------------------
# Supply nets
# ---------------------------------------------------------------------------

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground

# The SRAM array supply VDDARRAY! runs from the same rail as its periphery
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD!$}      -power
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDDARRAY!$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS!$}      -ground
global_connect

set_voltage_domain -name CORE -power VDD -ground VSS

# ---------------------------------------------------------------------------
# Standard cell grid
# ---------------------------------------------------------------------------

# TopMetal1 straps are the block's supply pins; TopMetal2 belongs to the chip grid
define_pdn_grid -name core -voltage_domains CORE -pins TopMetal1

add_pdn_stripe -grid core -layer Metal1    -width 0.44 -followpins
add_pdn_stripe -grid core -layer TopMetal1 -width 2.20 -pitch 75.60 -offset 13.60

add_pdn_connect -grid core -layers {Metal1 TopMetal1}

# ---------------------------------------------------------------------------
# SRAM grid
# ---------------------------------------------------------------------------

# The SRAM supplies are Metal4 columns across the macro: VSS! full height,
# VDD! over the 38.8 um periphery band and VDDARRAY! over the array. Metal5
# straps every 12.6 um put at least three VDD straps over the periphery band.
define_pdn_grid -name sram -macro -cells RM_IHPSG13_1P_512x64_c2_bm_bist \
  -voltage_domains CORE -halo {0 0 0 0}

add_pdn_stripe -grid sram -layer Metal5 -width 1.80 -spacing 4.50 -pitch 12.60 -offset 2.00

add_pdn_connect -grid sram -layers {Metal4 Metal5}
add_pdn_connect -grid sram -layers {Metal5 TopMetal1}

# ----------------------------------------------------------------------------
# tikopia_suu.toml    sign-off configuration of the flat block
# ----------------------------------------------------------------------------

include = "signoff/tikopia_suu.limits.toml"
design  = "design.json"

# The die is 4.2 mm2: every tool gets twice its usual time
patience = 2

# Another run's results: signoff run ... -D results=FOLDER
[vars]
results = "build/flow/results/ihp-sg13g2/tikopia_suu/base"

[files]
synth = "$results/1_2_yosys.v"
odb   = "$results/6_final.odb"
gds   = "$results/6_final.gds"

# ----------------------------------------------------------------------------
# Modes
# ----------------------------------------------------------------------------

[[mode]]
name = "func"
sdc  = ["constraints/func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/shift.sdc"]

# ----------------------------------------------------------------------------
# Ports in shift mode
# ----------------------------------------------------------------------------

# The tester drives and samples every port at the 25 MHz shift clock
[[timing.port]]
name      = ["s_*", "m_*", "hresetn", "hsel", "haddr*", "htrans*", "hwrite", "hsize*", "hwdata*",
             "hready", "hreadyout", "hresp", "hrdata*", "scan_in*", "scan_out*"]
modes     = ["shift"]
input_ns  = [0.0, 10.0]
output_ns = [0.0, 10.0]

# ----------------------------------------------------------------------------
# Scan ports in functional mode
# ----------------------------------------------------------------------------

# The scan ports carry no functional data. The SDC times chains 0 to 6 at half
# the clk period and chain 7 at half the hclk period, so that each chain's
# last flop keeps a bounded path to its port
[[timing.port]]
name      = ["scan_in*", "scan_out*"]
modes     = ["func"]
input_ns  = [0.0, 4.25]
output_ns = [0.0, 4.25]

# ----------------------------------------------------------------------------
# Macros
# ----------------------------------------------------------------------------

# The kit's own views: the flow platform's copy of the Liberty gives A_DOUT a
# maximum capacitance of 6.4e-14 pF
[[macro]]
name = "RM_IHPSG13_1P_512x64_c2_bm_bist"
lef  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef"
gds  = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/gds/RM_IHPSG13_1P_512x64_c2_bm_bist.gds"
lib.slow    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_slow_1p08V_125C.lib"
lib.typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_typ_1p20V_25C.lib"
lib.fast    = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_512x64_c2_bm_bist_fast_1p32V_m55C.lib"

# ----------------------------------------------------------------------------
# Crossings
# ----------------------------------------------------------------------------

# hresetn needs no entry: the bus releases it in step with hclk, the hclk
# domain uses it directly, and the SDC times it against hclk like the other
# AHB-Lite inputs. No copy of it reaches the clk domain.

[[crossing]]
scheme = "reset"
from   = ["rst_n"]
modes  = ["func"]
reason = "the core reset is asserted asynchronously and released on clk through u_reset_sync"

[[crossing]]
scheme = "static"
from   = ["rst_n"]
modes  = ["shift"]
reason = "scan_mode routes rst_n around u_reset_sync to every core flop, and the tester holds it released while shifting"

[[crossing]]
scheme = "synchroniser"
from   = ["u_settings_sync.settings_request", "u_ahb_registers.settings_acknowledge",
          "u_settings_sync.status_request", "u_ahb_registers.status_acknowledge",
          "u_ahb_registers.status_refresh"]
reason = "four-phase request and acknowledge of the settings and status handshakes, and the level that asks for the status once after hresetn, each taken by a sync_2ff"

[[crossing]]
scheme = "synchroniser"
from   = ["u_reset_sync.stage2"]
to     = ["u_ahb_registers.u_core_reset_sync.*"]
reason = "the released core reset is read as STATUS.CORE_RESET through a sync_2ff on hclk"

[[crossing]]
scheme = "qualified"
from   = ["u_ahb_registers.settings_snapshot_*"]
to     = ["u_settings_sync.active_*"]
reason = "the snapshot loads only while the acknowledge is low, and the shadow registers load on the synchronized acknowledge"

[[crossing]]
scheme = "qualified"
from   = ["u_settings_sync.status_snapshot_*"]
to     = ["u_ahb_registers.core_busy", "u_ahb_registers.frames", "u_ahb_registers.errors",
          "u_ahb_registers.error_flag"]
reason = "the status snapshot, the early end flag's bit included, loads with the rising request and holds until the next request, and has no reset, so a core reset leaves it whole; the hclk side captures it behind u_status_gate on the synchronized request"

# ----------------------------------------------------------------------------
# Structure
# ----------------------------------------------------------------------------

[[allow]]
what   = "constant_output"
names  = ["hreadyout", "hresp"]
reason = "the AHB-Lite slave has no wait states and answers every transfer OKAY"

[[allow]]
what   = "constant_output"
names  = ["hrdata[26]", "hrdata[27]", "hrdata[29]", "hrdata[31]"]
reason = "no register of the map has a field in these bits, which read 0"

[[allow]]
what   = "constant_output"
names  = ["m_depth_tdata[19]", "m_depth_tdata[20]", "m_depth_tdata[21]", "m_depth_tdata[22]", "m_depth_tdata[23]"]
reason = "the 24-bit depth word carries 19 bits of depth, wrap count and confidence, and its top five bits are 0"

[[allow]]
what   = "unread_input"
names  = ["htrans[0]"]
reason = "the slave tells transfers from idle cycles by htrans[1] alone, since SEQ and NONSEQ are handled alike"

[[allow]]
what   = "unread_input"
names  = ["hwdata[25]", "hwdata[26]", "hwdata[27]", "hwdata[28]", "hwdata[29]", "hwdata[30]", "hwdata[31]"]
reason = "no writable field of the register map reaches these bits"

# ----------------------------------------------------------------------------
# Scan
# ----------------------------------------------------------------------------

[[inserted]]
hold   = { scan_en = 0, scan_mode = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace the functional flops after floorplan and are stitched into eight chains at placement"

# ----------------------------------------------------------------------------
# Power
# ----------------------------------------------------------------------------

[power]
workload = "test=workload"
from_ns  = "load_start_ns"
to_ns    = "load_end_ns"

# ----------------------------------------------------------------------------
# Faults
# ----------------------------------------------------------------------------

# FRAME_ERROR's set without the early end flag, as in release 1.2 and earlier
[[fault]]
name  = "flag_dropped_wrap"
patch = "tests/faults/flag_dropped.patch"
fails = "bench:run/test=stream_errors,then=error_wrap"

[[fault]]
name  = "flag_dropped_first_capture"
patch = "tests/faults/flag_dropped.patch"
fails = "bench:run/test=handshake_resets,then=error_first_capture"

# ----------------------------------------------------------------------------
# Hand-off views
# ----------------------------------------------------------------------------

# make views writes these from the final database before the sign-off
# command runs, and make handoff copies them to handoff/ for commit
[[rebuilt]]
committed = "handoff/tikopia_suu.lef"
built     = "build/handoff/tikopia_suu.lef"

[[rebuilt]]
committed = "handoff/tikopia_suu_slow.lib"
built     = "build/handoff/tikopia_suu_slow.lib"

[[rebuilt]]
committed = "handoff/tikopia_suu_typ.lib"
built     = "build/handoff/tikopia_suu_typ.lib"

[[rebuilt]]
committed = "handoff/tikopia_suu_fast.lib"
built     = "build/handoff/tikopia_suu_fast.lib"

# ----------------------------------------------------------------------------
# Decks
# ----------------------------------------------------------------------------

# The kit's extra DRC rules are left out because the command leaves them out
# at a release of a block of over 10,000 cells, and this block has about 31,000
[decks]
extra_rules = false

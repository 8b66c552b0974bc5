# ===========================================================================
# config.mk    OpenROAD-flow-scripts settings for tikopia_suu
# ===========================================================================

export FLOW_DIR := $(abspath $(dir $(lastword $(MAKEFILE_LIST))))
PROJECT_DIR     := $(abspath $(FLOW_DIR)/..)
SRAM            := RM_IHPSG13_1P_512x64_c2_bm_bist
SRAM_VIEWS      := $(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram

# ---------------------------------------------------------------------------
# Design
# ---------------------------------------------------------------------------

export PLATFORM        = ihp-sg13g2
export DESIGN_NAME     = tikopia_suu
export DESIGN_NICKNAME = tikopia_suu

export VERILOG_FILES   = $(addprefix $(PROJECT_DIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("$(PROJECT_DIR)/design.json"))["files"]))'))
export SDC_FILE        = $(PROJECT_DIR)/constraints/flow.sdc

# The flow forgets SDC_FILE after synthesis, and the clock tree hook reads it again
export CONSTRAINTS_SDC = $(PROJECT_DIR)/constraints/flow.sdc

# ---------------------------------------------------------------------------
# Libraries and corners
# ---------------------------------------------------------------------------

# The SRAM views come from the kit: the flow's copy of its Liberty gives
# A_DOUT a maximum capacitance of 6.4e-14 pF, which stops the resizer
export CORNERS              = slow fast
export ADDITIONAL_LEFS      = $(SRAM_VIEWS)/lef/$(SRAM).lef
export ADDITIONAL_GDS       = $(SRAM_VIEWS)/gds/$(SRAM).gds
export ADDITIONAL_SLOW_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_slow_1p08V_125C.lib
export ADDITIONAL_TYP_LIBS  = $(SRAM_VIEWS)/lib/$(SRAM)_typ_1p20V_25C.lib
export ADDITIONAL_FAST_LIBS = $(SRAM_VIEWS)/lib/$(SRAM)_fast_1p32V_m55C.lib

# ---------------------------------------------------------------------------
# Synthesis
# ---------------------------------------------------------------------------

# ABC takes its period from the functional constraints, as the flow reads them
export ABC_CLOCK_PERIOD_IN_PS := $(shell sed -nE 's/^set\s+clk_period\s+(\S+).*/\1/p' $(PROJECT_DIR)/constraints/func.sdc)

export SYNTH_HIERARCHICAL = 0
export ABC_AREA           = 1
export REMOVE_ABC_BUFFERS = 1

# ---------------------------------------------------------------------------
# Floorplan
# ---------------------------------------------------------------------------

# The outline frozen with the RTL: core 2,486.40 x 1,648.08 um, which gave
# 46% starting utilization at 1.5:1, inside margins of 10.08 and 11.34 um
export PRE_FLOORPLAN_TCL  = $(FLOW_DIR)/core_size.tcl
export POST_FLOORPLAN_TCL = $(FLOW_DIR)/floorplan.tcl
export MAKE_TRACKS        = $(FLOW_DIR)/make_tracks.tcl
export FASTROUTE_TCL      = $(FLOW_DIR)/fastroute.tcl
export PDN_TCL            = $(FLOW_DIR)/pdn.tcl

export CORE_WIDTH_UM      = 2486.40
export CORE_HEIGHT_UM     = 1648.08
export CORE_MARGIN_UM     = 10.08
# The floorplan check holds the outline to these
export TARGET_UTILIZATION = 0.46
export CORE_ASPECT        = 1.5
export SRAM_CHANNEL_UM    = 200
export SRAM_GAP_UM        = 10.08
export SRAM_HALO_PIN_UM   = 10
export SRAM_HALO_UM       = 30
export NARROW_GAP_UM      = 60

export MIN_ROUTING_LAYER  = Metal2
export MAX_ROUTING_LAYER  = Metal5

# ---------------------------------------------------------------------------
# Placement
# ---------------------------------------------------------------------------

export POST_GLOBAL_PLACE_SKIP_IO_TCL = $(FLOW_DIR)/scan_stitch.tcl
export PRE_IO_PLACEMENT_TCL   = $(FLOW_DIR)/pins.tcl
export POST_DETAIL_PLACE_TCL  = $(FLOW_DIR)/place_repair.tcl
export PLACE_DENSITY          = 0.60
export GPL_TIMING_DRIVEN      = 0
export GPL_ROUTABILITY_DRIVEN = 1

# Spare cells for metal-only fixes, placed after global placement: one
# cluster at each point of SPARE_GRID (columns, lines) that has room, the
# status clusters at their places (x y flops, um), whose flops serve the
# listed clock domains, then more clusters at the farthest cell until every
# cell lies within SPARE_REACH_UM of one. A status cluster holds what the two
# FRAME_ERROR fixes of the specification (section 7.6) need, about three
# times over with the four of them.
export PRE_RESIZE_TCL            = $(FLOW_DIR)/pre_resize.tcl
export SPARE_GATES               = sg13g2_inv_2 sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nand2_1 \
                                   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                                   sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_buf_8
export SPARE_STATUS_GATES        = sg13g2_inv_2 sg13g2_inv_2 sg13g2_inv_2 \
                                   sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 \
                                   sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nand2_1 \
                                   sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_a21oi_1 \
                                   sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_buf_8
export SPARE_FLOP                = sg13g2_sdfrbpq_1
export SPARE_DIODE               = sg13g2_antennanp
export SPARE_DIODES              = 2
export SPARE_GRID                = 8 6
export SPARE_STATUS_CLUSTERS_UM  = 1600 300 hclk,clk,clk  1690 300 hclk,clk,clk \
                                   1600 390 hclk,clk,clk  1690 390 hclk,clk,clk
export SPARE_REACH_UM            = 250
export SPARE_TIE_LOADS           = 7
export SPARE_LINE_UM             = 30
export SPARE_SEARCH_UM           = 10
export SPARE_CLEARANCE_UM        = 5

# Repairs before routing keep one load of room on every net for an antenna
# diode, which counts as a load against the Liberty's fanout limit of 8
export PLACE_MAX_FANOUT          = 7

# Slew and capacitance margin (percent of each pin's limit) of every
# repair_design before routing: the stock resize step, the placement and
# pre-tree hooks and the global-route repair. On run p3 the pins within 10% of
# their limit read, extracted, from 0.8 to 1.7 times their placement
# estimate, the long nets highest (a 1,020 um scan hop over the west SRAMs:
# 0.19 pF estimated, 0.300 pF extracted against 0.300), so 20% covers the bulk
# of the estimate's error, and the routed repair, which reads extracted
# parasitics, takes the long tail (ECO_ELECTRICAL_MARGIN_PCT below).
export CAP_MARGIN                = 20
export SLEW_MARGIN               = 20

# Reset trees: loads a net, width of a leaf net (half perimeter) and the slew
# at the loads that sizes each buffer (slow corner, placement estimate)
export RESET_TREE_FANOUT      = 7
export RESET_TREE_REACH_UM    = 250
export RESET_TREE_SLEW_NS     = 0.30

# Hold margin of the repairs that the hooks run by mode, placement to routing.
# The stock HOLD_SLACK_MARGIN is not passed to the placement stage.
export REPAIR_HOLD_MARGIN_NS  = 0.05

# ---------------------------------------------------------------------------
# Clock tree
# ---------------------------------------------------------------------------

# The tree builder's arguments, with its net list, come from the pre-tree hook
export PRE_CTS_TCL            = $(FLOW_DIR)/clock_tree.tcl
export SKIP_CTS_REPAIR_TIMING = 1
export POST_CTS_TCL           = $(FLOW_DIR)/post_cts.tcl
export CTS_BUF_DISTANCE       = 250
export SRAM_EARLY_NS          = 0.5
# Trunk buffers of the wake branch and hclk, which run while the core sleeps,
# are sized down to this slew at their loads (slow corner); the core trunk
# keeps the tree builder's sg13g2_buf_16
export TRUNK_SLEW_NS          = 0.25
# Free-running registers are gathered into groups of at most this many
export FREE_GROUP_SIZE        = 8
# and each group's buffer is sized up to this slew at its loads (slow corner,
# placement estimate)
export FREE_GROUP_SLEW_NS     = 0.10
export HOLD_SLACK_MARGIN      = 0.05
# The wake branch's groups are balanced this far ahead of the core branch's
# target, for the wire delay that extraction takes off the core branch
export WAKE_LEAD_NS           = 0.30

# ---------------------------------------------------------------------------
# Global route
# ---------------------------------------------------------------------------

# The stage's repair runs by mode in the hook, after the stock steps
export SKIP_INCREMENTAL_REPAIR = 1
export PRE_GLOBAL_ROUTE_TCL    = $(FLOW_DIR)/route_layers.tcl
export POST_GLOBAL_ROUTE_TCL   = $(FLOW_DIR)/route_repair.tcl
# Setup margin at global route, for the step to extracted parasitics. With
# the fitted wire values of route_layers.tcl, the worst endpoints of run
# clean4, all in the block winner, still read 0.55 ns (median) better here
# than extracted, and this margin covers most of that.
export ROUTE_SETUP_MARGIN_NS   = 0.40

# ---------------------------------------------------------------------------
# Detailed route
# ---------------------------------------------------------------------------

# The stage's antenna repair sets the cells on the nets it repairs to PLACED;
# the hooks take the FIRM and LOCKED cells' status before and set it back.
# The POST hook then takes off the diodes that the routed nets do not need
# (flow/diode_prune.tcl) and routes those nets again.
export PRE_DETAIL_ROUTE_TCL    = $(FLOW_DIR)/pre_detail_route.tcl
export POST_DETAIL_ROUTE_TCL   = $(FLOW_DIR)/post_detail_route.tcl

# ---------------------------------------------------------------------------
# Finishing
# ---------------------------------------------------------------------------

export FILL_CELLS = sg13g2_fill_1 sg13g2_fill_2

# Repair of the routed database, in the fill stage, which has no fill to add
export POST_DENSITY_FILL_TCL = $(FLOW_DIR)/eco.tcl
# A round runs while setup is short of ECO_SETUP_TARGET_NS, which keeps the
# margin of release 1.1 (+0.144 ns). The first two rounds' margins cover the
# routes of the nets that each round changes.
export ECO_SETUP_MARGINS_NS  = 0.25 0.25 0.40 0.0
export ECO_SETUP_TARGET_NS   = 0.15
export ECO_HOLD_MARGIN_NS    = 0.05
# A pin whose slew or capacitance is within this share of its limit (percent,
# flow extraction, slow and fast corners) counts as a violation for the
# routed repair's stop test and its splits, so that sign-off's figures lie at
# least 5% under every limit: on run p3 the flow's extraction read the one
# pin over its limit at 0.3004 pF, as sign-off did. The round's repair_design
# then repairs with ECO_REPAIR_MARGIN_PCT.
export ECO_ELECTRICAL_MARGIN_PCT = 8
export ECO_REPAIR_MARGIN_PCT     = 20
# Clock pins over this slew at the slow corner get a larger driver, else a
# buffer beside them; the
# limit is 150 ps at the typical corner, where wire-bound slews are 10% less
export CLOCK_PIN_SLEW_NS     = 0.15
# Port buffers farther than this from their pins are moved beside them
export PORT_BUFFER_REACH_UM  = 100
# and an output port's buffer so moved becomes at least this cell (gate area)
export OUTPUT_PORT_BUFFER    = sg13g2_buf_8
# Antenna check, repair and route after each ECO round's route, at most
export ECO_ANTENNA_PASSES    = 3
# The Liberty's fanout limit, which the routed repair works to; the stage
# SDCs carry PLACE_MAX_FANOUT from the tree stage on
export ECO_MAX_FANOUT        = 8
# Antenna diode, which the timing tools count as a load
export ECO_DIODE_CELL        = sg13g2_antennanp
# Passes of the prune and split of nets that diodes put over the fanout
# limit, after each round and once more at the end
export ECO_DIODE_SPLIT_PASSES = 3
export ECO_FILL_CELLS        = $(FILL_CELLS)

# ---------------------------------------------------------------------------
# Run
# ---------------------------------------------------------------------------

export NUM_CORES = 8
export OR_SEED   = 1

# ---------------------------------------------------------------------------
# Stage inputs
# ---------------------------------------------------------------------------

# The flow tracks its own scripts only: a changed hook reruns its stage
STAGE_RESULTS = $(WORK_HOME)/results/$(PLATFORM)/$(DESIGN_NICKNAME)/$(or $(FLOW_VARIANT),base)

$(STAGE_RESULTS)/clock_period.txt: $(addprefix $(PROJECT_DIR)/constraints/,common.tcl func.sdc flow.sdc)
$(STAGE_RESULTS)/3_1_place_gp_skip_io.odb: $(FLOW_DIR)/scan_stitch.tcl
$(STAGE_RESULTS)/2_1_floorplan.odb: $(addprefix $(FLOW_DIR)/,core_size.tcl floorplan.tcl make_tracks.tcl fastroute.tcl)
$(STAGE_RESULTS)/3_2_place_iop.odb: $(FLOW_DIR)/pins.tcl
$(STAGE_RESULTS)/3_4_place_resized.odb: $(addprefix $(FLOW_DIR)/,pre_resize.tcl spares.tcl)
$(STAGE_RESULTS)/3_5_place_dp.odb: $(addprefix $(FLOW_DIR)/,place_repair.tcl supplies.tcl modes.tcl port_buffers.tcl reset_tree.tcl reset_nets.tcl)
$(STAGE_RESULTS)/4_1_cts.odb: $(addprefix $(FLOW_DIR)/,clock_groups.tcl clock_tree.tcl post_cts.tcl cts_repair.tcl modes.tcl reset_nets.tcl)
$(STAGE_RESULTS)/5_1_grt.odb: $(addprefix $(FLOW_DIR)/,route_layers.tcl route_repair.tcl modes.tcl reset_nets.tcl placement_hold.tcl)
$(STAGE_RESULTS)/5_2_route.odb: $(addprefix $(FLOW_DIR)/,pre_detail_route.tcl post_detail_route.tcl diode_prune.tcl placement_hold.tcl)
$(STAGE_RESULTS)/6_1_fill.odb: $(addprefix $(FLOW_DIR)/,clock_groups.tcl eco.tcl eco_extract.tcl diode_prune.tcl electrical_margin.tcl modes.tcl port_buffers.tcl reset_nets.tcl placement_hold.tcl)

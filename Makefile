# ===========================================================================
# Makefile    tikopia_suu implementation flow and checks
# ===========================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := build/flow
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/tikopia_suu/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME)

export TMPDIR := /tmp

.PHONY: synth floorplan global-place place cts route gds signoff early checks floorplan-check place-report picture

# ---------------------------------------------------------------------------
# Stages
# ---------------------------------------------------------------------------

synth:
	$(ORFS) synth

floorplan:
	$(ORFS) floorplan

global-place:
	$(ORFS) 3_3_place_gp

place:
	$(ORFS) place

cts:
	$(ORFS) cts

route:
	$(ORFS) route

gds:
	$(ORFS) finish

# ---------------------------------------------------------------------------
# Checks
# ---------------------------------------------------------------------------

# Constraints, SRAMs and supplies of the placed design, in both modes
checks: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_func \
	  CHECK_ODB=3_place.odb CHECK_LEGAL=1 CHECK_SDC=$(CURDIR)/constraints/func.sdc
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/checks.tcl RUN_LOG_NAME_STEM=checks_shift \
	  CHECK_ODB=3_place.odb CHECK_LEGAL=1 CHECK_SDC=$(CURDIR)/constraints/shift.sdc

floorplan-check: place
	PLACED_DESIGN=$(RESULTS)/3_place.odb SYNTH_NETLIST=$(RESULTS)/1_2_yosys.v \
	  openroad -exit -no_splash -threads 8 scripts/check_floorplan.tcl

# Slow-corner timing, congestion and a picture, after global and detailed placement
place-report: place
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_gp \
	  REPORT_ODB=3_3_place_gp.odb
	$(ORFS) run RUN_SCRIPT=$(CURDIR)/flow/place_report.tcl RUN_LOG_NAME_STEM=place_report_dp \
	  REPORT_ODB=3_place.odb

early: place
	signoff run signoff/tikopia_suu.toml --early $(RESULTS)/3_place.odb

# ---------------------------------------------------------------------------
# Sign-off
# ---------------------------------------------------------------------------

signoff: gds
	signoff run signoff/tikopia_suu.toml

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# The README's placement picture, written from the placed database
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

picture: place
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(WORK_HOME)/picture.def' | openroad -exit -no_splash -no_init
	klayout -zz -r flow/layout_image.py -rd placement=$(WORK_HOME)/picture.def \
	  -rd congestion=none -rd image=doc/placement.png -rd width=900 -rd lefs=$(LEFS)

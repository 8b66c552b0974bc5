# ===========================================================================
# Makefile    tikopia_suu implementation flow and checks
# ===========================================================================

FLOW_HOME ?= /opt/orfs/flow
WORK_HOME := build/flow
RESULTS   := $(WORK_HOME)/results/ihp-sg13g2/tikopia_suu/base

ORFS = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile \
         DESIGN_CONFIG=$(CURDIR)/flow/config.mk WORK_HOME=$(WORK_HOME)

export TMPDIR := /tmp

.PHONY: synth floorplan global-place place cts route gds signoff early checks floorplan-check place-report picture \
        scan-shift four-state clock-report power-ratio views handoff check-views own-checks routed-picture \
        cell-pictures mutant-proofs spare-report clock-power-split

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

# The routed picture for the README
routed-picture: $(if $(OWN_RESULTS),gds)
	klayout -zz -r flow/gds_image.py -rd gds=$(RESULTS)/6_final.gds -rd image=doc/layout.png -rd width=900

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

# The layout, then the sign-off command and the project's own checks of it
signoff: gds
	scripts/signoff.sh

# ---------------------------------------------------------------------------
# Own checks of the final layout
# ---------------------------------------------------------------------------

# Another run's results or the fix's: the flow is then not run
OWN_RESULTS = $(filter $(WORK_HOME)/results/ihp-sg13g2/tikopia_suu/base,$(RESULTS))

FINAL_V    = $(RESULTS)/6_final.v
FINAL_ODB  = $(RESULTS)/6_final.odb
FINAL_SPEF = $(RESULTS)/6_final.spef

# Shift through every chain, then the same with one chain broken, which must fail
scan-shift: $(if $(OWN_RESULTS),gds)
	scripts/scan_shift.sh $(FINAL_V)
	scripts/scan_shift.sh $(FINAL_V) --broken

# No control output unknown after reset, in the RTL and in the final netlist
four-state: $(if $(OWN_RESULTS),gds)
	scripts/four_state.sh
	scripts/four_state.sh $(FINAL_V)

# Insertion delay and skew per register group, and the gated-flop share
# against its bar (requirement 7: at least 90% of flops behind clock gates)
CLOCK_GATED_MIN ?= 90
clock-report: $(if $(OWN_RESULTS),gds)
	$(ORFS) FLOW_VARIANT=$(notdir $(RESULTS)) run RUN_SCRIPT=$(CURDIR)/scripts/clock_report.tcl RUN_LOG_NAME_STEM=clock_report \
	  CLOCK_GATED_MIN=$(CLOCK_GATED_MIN) \
	  CLOCK_ODB=6_final.odb CLOCK_SDC=6_final.sdc CLOCK_SPEF=$(CURDIR)/$(FINAL_SPEF)

# Idle-to-load standard-cell power from the bench's windows on the final netlist
power-ratio: $(if $(OWN_RESULTS),gds)
	scripts/power_ratio.sh $(FINAL_V) $(FINAL_ODB) $(FINAL_SPEF)

# Load-window power of the clock network by tree level, unit and clock gate,
# from the activity that power-ratio leaves
CLOCK_SPLIT_ODB    ?= $(FINAL_ODB)
CLOCK_SPLIT_SPEF   ?= $(FINAL_SPEF)
CLOCK_SPLIT_SAIF   ?= build/power_ratio/load.saif
CLOCK_SPLIT_REPORT ?= build/clock_power_split.txt

clock-power-split:
	scripts/clock_power_split.sh $(CLOCK_SPLIT_ODB) $(CLOCK_SPLIT_SPEF) $(CLOCK_SPLIT_SAIF) $(CLOCK_SPLIT_REPORT)

# Spare cells by kind, their reach and connections (flow/spares.tcl). The
# largest distance allows for the legalization after the spares are placed
# at SPARE_REACH_UM, and the status need is that of the two FRAME_ERROR fixes
# of the specification, section 7.6, required three times over.
SPARE_REPORT_ODB ?= $(FINAL_ODB)
SPARE_KINDS       = sg13g2_inv_2 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_a21oi_1 sg13g2_o21ai_1 \
                    sg13g2_mux2_1 sg13g2_xor2_1 sg13g2_buf_2 sg13g2_buf_8 sg13g2_sdfrbpq_1
SPARE_STATUS_NEED = sg13g2_nand2_1:7 sg13g2_nor2_1:2 sg13g2_a21oi_1:2 sg13g2_inv_2:3 \
                    sg13g2_sdfrbpq_1/clk:2 sg13g2_sdfrbpq_1/hclk:1

spare-report: $(if $(and $(OWN_RESULTS),$(filter $(FINAL_ODB),$(SPARE_REPORT_ODB))),gds)
	SPARE_ODB=$(SPARE_REPORT_ODB) SPARE_KINDS="$(SPARE_KINDS)" SPARE_REACH_UM=275 \
	  SPARE_STATUS_REACH_UM=60 SPARE_STATUS_NEED="$(SPARE_STATUS_NEED)" \
	  openroad -exit -no_splash -threads 2 scripts/spare_report.tcl

own-checks: scan-shift four-state clock-report power-ratio spare-report

# Equivalence of the surviving mutants at the level that reaches the ports
mutant-proofs:
	scripts/mutant_proofs.sh
	mkdir -p build
	scripts/mutant_proofs.sh --check-fails --work build/mutant_proofs_check > build/mutant_proofs_check.txt || true
	cat build/mutant_proofs_check.txt
	grep -q ': differs at' build/mutant_proofs_check.txt

# ---------------------------------------------------------------------------
# Hand-off views
# ---------------------------------------------------------------------------

# Another run's database: make views RESULTS=FOLDER RUN_NAME=NAME RUN_COMMIT=HASH.
# The flow is then not run, and the views still go to build/handoff.
HANDOFF     = build/handoff
RUN_COMMIT ?= $(shell git rev-parse --short HEAD)
RUN_NAME   ?= $(RUN_COMMIT)

VIEW_SESSION = $(ORFS) run NUM_CORES=4 RUN_SCRIPT=$(CURDIR)/scripts/views.tcl \
                 VIEW_RESULTS=$(abspath $(RESULTS)) VIEW_OUTPUT=$(abspath $(HANDOFF))

# One session for each corner's timing view, so that no corner takes another's
# delays, from the functional constraints without driving cells; the LEF with
# the slow one; then one session for each mode's constraints
views: $(if $(OWN_RESULTS),gds)
	rm -rf $(HANDOFF)
	mkdir -p $(HANDOFF)
	for corner in slow typ fast; do \
	  $(VIEW_SESSION) RUN_LOG_NAME_STEM=views_$$corner CORNERS=$$corner VIEW_CORNER=$$corner \
	    VIEW_SDC=$(CURDIR)/constraints/views.sdc || exit 1; \
	done
	for mode in func shift; do \
	  $(VIEW_SESSION) RUN_LOG_NAME_STEM=views_$$mode CORNERS=slow VIEW_CORNER=slow \
	    VIEW_SDC=$(CURDIR)/constraints/$$mode.sdc VIEW_MODE=$$mode || exit 1; \
	done
	cp $(RESULTS)/6_final.gds $(HANDOFF)/tikopia_suu.gds
	cp $(RESULTS)/6_final.v $(HANDOFF)/tikopia_suu.v
	cp $(RESULTS)/eco_6_1_fill_slow.spef $(HANDOFF)/tikopia_suu_slow.spef
	cp $(RESULTS)/6_final.spef $(HANDOFF)/tikopia_suu_typ.spef
	cp $(RESULTS)/eco_6_1_fill_fast.spef $(HANDOFF)/tikopia_suu_fast.spef
	scripts/views_list.sh $(HANDOFF) $(RUN_NAME) $(RUN_COMMIT) > $(HANDOFF)/views.txt
	scripts/check_views.sh $(HANDOFF)

# The fresh-session read of the views that make views wrote
check-views:
	scripts/check_views.sh $(HANDOFF)

# The LEF, the Liberty views and their list, for commit: the block's hand-off
# views that make views wrote, under handoff/
HANDOFF_VIEWS = tikopia_suu.lef tikopia_suu_slow.lib tikopia_suu_typ.lib tikopia_suu_fast.lib views.txt

handoff:
	scripts/check_views.sh $(HANDOFF)
	mkdir -p handoff
	cp $(addprefix $(HANDOFF)/,$(HANDOFF_VIEWS)) handoff/

# ---------------------------------------------------------------------------
# Pictures
# ---------------------------------------------------------------------------

# Placed cells coloured by unit, and the clock tree, from the final database
cell-pictures: $(if $(OWN_RESULTS),gds)
	mkdir -p build/pictures
	UNIT_ODB=$(RESULTS)/6_final.odb UNIT_LIST=build/pictures/units.txt \
	  openroad -exit -no_splash -threads 4 flow/unit_cells.tcl
	klayout -zz -r flow/unit_image.py -rd cells=build/pictures/units.txt -rd image=doc/units.png \
	  -rd width=900 -rd run=$(RUN_NAME)
	klayout -zz -r flow/unit_image.py -rd cells=build/pictures/units.txt -rd image=doc/clock_tree.png \
	  -rd width=900 -rd run=$(RUN_NAME) -rd picture=clock

# The README's placement picture, written from the placed database
LEFS = $(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_tech.lef,$(FLOW_HOME)/platforms/ihp-sg13g2/lef/sg13g2_stdcell.lef,$(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lef/RM_IHPSG13_1P_512x64_c2_bm_bist.lef

picture: place
	echo 'read_db $(RESULTS)/3_place.odb; write_def $(WORK_HOME)/picture.def' | openroad -exit -no_splash -no_init
	klayout -zz -r flow/layout_image.py -rd placement=$(WORK_HOME)/picture.def \
	  -rd congestion=none -rd image=doc/placement.png -rd width=900 -rd lefs=$(LEFS)

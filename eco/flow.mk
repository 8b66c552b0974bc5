# ===========================================================================
# flow.mk    metal-only FRAME_ERROR fix on the base layout's spares
# ===========================================================================

# Included by the Makefile, whose ORFS, WORK_HOME and RESULTS it uses. The
# base is RESULTS (make eco-layout RESULTS=FOLDER for another run's), and the
# fix is the flow variant eco under the same WORK_HOME.
ECO_RESULTS = $(WORK_HOME)/results/ihp-sg13g2/tikopia_suu/eco
ECO_HANDOFF = build/handoff_eco
# Threads of the fix's sessions, as the base flow's (flow/config.mk): a run
# repeats exactly only at a fixed count
NUM_CORES  ?= 8
ECO_ORFS    = $(ORFS) FLOW_VARIANT=eco NUM_CORES=$(NUM_CORES)

.PHONY: eco-layout eco-views

# The fix on the base's final database, written as the variant's fill
# result, then the stock finishing to final database, netlist, SPEF and GDS.
# The finishing copies its final SDC from the routed one, taken from the base.
eco-layout: $(RESULTS)/6_final.odb
	mkdir -p $(ECO_RESULTS)
	rm -f $(ECO_RESULTS)/6_1_fill.odb $(ECO_RESULTS)/6_final.odb $(ECO_RESULTS)/6_final.gds
	$(ECO_ORFS) run RUN_SCRIPT=$(CURDIR)/eco/frame_error.tcl RUN_LOG_NAME_STEM=eco_frame_error \
	  ECO_BASE=$(abspath $(RESULTS))
	test -f $(ECO_RESULTS)/6_1_fill.odb
	cp $(RESULTS)/5_route.sdc $(ECO_RESULTS)/5_route.sdc
	$(ECO_ORFS) do-6_report do-6_final.sdc do-gds

# Hand-off views of the fix, in a folder of their own
eco-views:
	$(MAKE) --no-print-directory views RESULTS=$(ECO_RESULTS) HANDOFF=$(ECO_HANDOFF) RUN_NAME=eco

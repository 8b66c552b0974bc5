# ===========================================================================
# sources.mk    patched sources and synthesis of the FRAME_ERROR fix
# ===========================================================================

# The patched copy of rtl/ and tb/ (scripts/eco_sources.sh) and its netlist,
# from the base flow's configuration and synthesis script. Only the work
# folder and the Verilog list differ: the list comes from eco/design.json, in
# its order, and overrides the one that flow/config.mk takes from design.json.

ECO_SOURCES       = build/eco/src
ECO_SYNTH_HOME    = build/eco/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH_HOME)/results/ihp-sg13g2/tikopia_suu/base
ECO_VERILOG       = $(addprefix $(CURDIR)/,$(shell python3 -c 'import json; print(" ".join(json.load(open("eco/design.json"))["files"]))'))

.PHONY: eco-sources eco-synth

eco-sources:
	scripts/eco_sources.sh $(ECO_SOURCES)

# The netlist is $(ECO_SYNTH_RESULTS)/1_2_yosys.v
eco-synth: eco-sources
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=$(CURDIR)/flow/config.mk \
	  WORK_HOME=$(ECO_SYNTH_HOME) VERILOG_FILES="$(ECO_VERILOG)" synth

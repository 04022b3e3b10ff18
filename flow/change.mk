# release 1.2.1: the change in metal only on release 1.2's layout. the patched copy of the RTL comes from
# eco-tree, whose design.json names its files.
ECO = $(BUILD)/eco
ECO_TREE = $(ECO)/tree
ECO_SYNTH = $(ECO)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/asap7/levanzo_tkf/base
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))')

.PHONY: change-synth

# synthesis of the changed RTL with the synth stage's settings, in a work folder of its own
INPUTS_change_synth = $(ECO_TREE)/design.json $(ECO_RTL) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
CELLS_change_synth = $(SYNTH_DONT_USE)
$(DIGESTS)/change_synth: eco-tree

change-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(DIGESTS)/change_synth
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_SYNTH) \
		NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys

# release 1.2.1: the change in metal only on release 1.2's layout. the patched copy of the RTL comes from
# eco-tree, whose design.json names its files.
ECO_SYNTH = $(ECO)/synth
ECO_SYNTH_RESULTS = $(ECO_SYNTH)/results/asap7/levanzo_tkf/base
ECO_RTL = $(shell python3 -c 'import json; print(" ".join(json.load(open("$(ECO_TREE)/design.json"))["files"]))')
ECO_PATCH = $(ECO)/patch
ECO_RESULTS = $(ECO)/results
ECO_LOGS = $(ECO)/logs

.PHONY: change-synth change change-fault

# synthesis of the changed RTL with the synth stage's settings, in a work folder of its own
INPUTS_change_synth = $(ECO_PATCHES) $(ECO_TREE)/design.json $(ECO_RTL) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
CELLS_change_synth = $(SYNTH_DONT_USE)
$(DIGESTS)/change_synth: eco-tree

change-synth: $(ECO_SYNTH_RESULTS)/1_2_yosys.v

$(ECO_SYNTH_RESULTS)/1_2_yosys.v: $(DIGESTS)/change_synth
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ECO_SYNTH) \
		NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(ECO_RTL)" do-yosys-canonicalize do-yosys

# the change: the start layout's digest is checked, its netlist written, the patch found and proved against
# the changed netlist (flow/change_patch.py), then built from spares (flow/change.tcl). the changed nets are
# listed in change_nets.txt for the routing step. a dry run on another database sets CHANGE_START and an empty
# CHANGE_START_CHECK, since the digest is the final layout's. the start is named by its path and not by FINAL_ODB,
# which eco-checks-final points at the changed layout, so that the checks never remake the change on its own result.
CHANGE_START = $(RESULTS)/6_final.odb
CHANGE_START_CHECK = base-digest-check
CHANGE_OPENROAD = openroad -no_init -threads 1 -exit
CHANGE_MACRO_LIBS = $(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram7_64x256.lib \
	$(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeram_256x128.lib

# ports that sign-off's equivalence check holds or leaves out, since scan inserts them
CHANGE_HOLD = scan_en test_mode
CHANGE_INSERTED = scan_out*

INPUTS_change = flow/change.tcl flow/change_patch.py flow/spare_queries.tcl flow/design_queries.tcl \
	scripts/write_netlist.tcl
CELLS_change = $(CHANGE_HOLD) $(CHANGE_INSERTED)

change: $(ECO_RESULTS)/change.odb

$(ECO_RESULTS)/change.odb: $(CHANGE_START) $(ECO_SYNTH_RESULTS)/1_2_yosys.v $(DIGESTS)/change | $(CHANGE_START_CHECK)
	mkdir -p $(ECO_PATCH) $(ECO_RESULTS) $(ECO_LOGS)
	ODB=$(CHANGE_START) NETLIST=$(ECO_PATCH)/start.v $(CHANGE_OPENROAD) scripts/write_netlist.tcl
	python3 flow/change_patch.py --changed $(ECO_SYNTH_RESULTS)/1_2_yosys.v --start $(ECO_PATCH)/start.v \
		--platform $(FLOW_HOME)/platforms/asap7 --macros $(CHANGE_MACRO_LIBS) --hold $(CHANGE_HOLD) \
		--inserted '$(CHANGE_INSERTED)' --output $(ECO_PATCH) 2>&1 | tee $(ECO_LOGS)/change_patch.log
	CHANGE_START=$(CHANGE_START) CHANGE_PATCH=$(ECO_PATCH)/patch.tcl CHANGE_RESULTS=$(ECO_RESULTS) \
		$(CHANGE_OPENROAD) flow/change.tcl 2>&1 | tee $(ECO_LOGS)/change.log
	test -s $@

# the proved patch on a copy of the start that lacks one of the nets it joins must stop and name the net
change-fault: $(ECO_RESULTS)/change.odb
	mkdir -p $(ECO)/fault
	CHANGE_START=$(CHANGE_START) CHANGE_PATCH=$(ECO_PATCH)/patch.tcl CHANGE_FAULT_ODB=$(ECO)/fault/start.odb \
		$(CHANGE_OPENROAD) flow/change_fault.tcl
	! CHANGE_START=$(ECO)/fault/start.odb CHANGE_PATCH=$(ECO_PATCH)/patch.tcl CHANGE_RESULTS=$(ECO)/fault \
		$(CHANGE_OPENROAD) flow/change.tcl > $(ECO_LOGS)/change_fault.log 2>&1
	grep "FLW-0943.*change: no net of the start layout for cut_" $(ECO_LOGS)/change_fault.log

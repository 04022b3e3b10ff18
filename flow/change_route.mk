# release 1.2.1: the changed nets are routed alone, in a session read from the patched layout's DEF in which every
# other net is held as special wiring, and their wires are spliced into the patched database. the final outputs
# are then made from it by the flow's final stage, in a work folder of its own. release 1.2's layout is named by
# its path, because eco-checks-final points FINAL_ODB at the changed layout.
CHANGE_RELEASE = $(RESULTS)/6_final.odb
CHANGE_RELEASE_SDC = $(RESULTS)/6_final.sdc
CHANGE_ROUTE = $(ECO)/route
CHANGE_FINAL = $(ECO)/final
CHANGE_FINAL_RESULTS = $(CHANGE_FINAL)/results/asap7/levanzo_tkf/base
CHANGE_FINAL_OUTPUTS = odb def v sdc spef

.PHONY: change-route change-final change-route-fault

INPUTS_change_route = $(FLOW_SETTINGS) flow/change_def.tcl flow/change_route.tcl flow/change_wires.tcl \
	flow/change_splice.tcl flow/change_compare.tcl
# with the detailed router's default number of access points to a pin, a spare NOR2's output on release 1.2's
# layout was reached only through a held M2 wire, and the route ended on a short with it after 46 iterations.
# with ten to choose from it came clean in three.
CHANGE_ROUTE_ITERATIONS = 64
CHANGE_ACCESS_POINTS = 10
CELLS_change_route = $(CHANGE_ROUTE_ITERATIONS) $(CHANGE_ACCESS_POINTS)

change-route: $(ECO_RESULTS)/5_route.odb

# the spliced database is kept only when every other net's wires and vias equal the release's
$(ECO_RESULTS)/5_route.odb: $(ECO_RESULTS)/change.odb $(CHANGE_RELEASE) $(DIGESTS)/change_route
	mkdir -p $(CHANGE_ROUTE) $(ECO_LOGS)
	CHANGE_ODB=$(ECO_RESULTS)/change.odb CHANGE_DEF=$(CHANGE_ROUTE)/change.def $(CHANGE_OPENROAD) flow/change_def.tcl
	$(ORFS_LATE) LOG_DIR=$(abspath $(ECO_LOGS)) run RUN_SCRIPT=flow/change_route.tcl RUN_LOG_NAME_STEM=change_route \
		CHANGE_DEF=$(CHANGE_ROUTE)/change.def CHANGE_SDC=$(CHANGE_RELEASE_SDC) CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt \
		CHANGE_ROUTED=$(CHANGE_ROUTE)/routed.odb CHANGE_DRC=$(CHANGE_ROUTE)/drc.rpt \
		CHANGE_ROUTE_ITERATIONS=$(CHANGE_ROUTE_ITERATIONS) CHANGE_ACCESS_POINTS=$(CHANGE_ACCESS_POINTS)
	CHANGE_ODB=$(ECO_RESULTS)/change.odb CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt CHANGE_ROUTED=$(CHANGE_ROUTE)/routed.odb \
		CHANGE_SPLICED=$(CHANGE_ROUTE)/spliced.odb $(CHANGE_OPENROAD) flow/change_splice.tcl 2>&1 | tee $(ECO_LOGS)/change_splice.log
	CHANGE_START=$(CHANGE_RELEASE) CHANGE_RESULT=$(CHANGE_ROUTE)/spliced.odb CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt \
		CHANGE_COMPARE_REPORT=$(CHANGE_ROUTE)/compare.txt $(CHANGE_OPENROAD) flow/change_compare.tcl 2>&1 \
		| tee $(ECO_LOGS)/change_compare.log
	cp $(CHANGE_ROUTE)/spliced.odb $@

# the flow's final stage on the spliced database: fill, final report, DEF, netlist, parasitics and the GDS, whose
# KLayout technology finds its LEFs from the DEF's own folder. the final database is compared again.
INPUTS_change_final = $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) flow/layer_rc.tcl flow/change_compare.tcl flow/change_wires.tcl
CELLS_change_final = $(LATE_DONT_USE)

change-final: $(ECO_RESULTS)/6_final.gds

$(ECO_RESULTS)/6_final.gds: $(ECO_RESULTS)/5_route.odb $(CHANGE_RELEASE_SDC) $(DIGESTS)/change_final
	rm -rf $(CHANGE_FINAL)
	mkdir -p $(CHANGE_FINAL_RESULTS)
	cp $(ECO_RESULTS)/5_route.odb $(CHANGE_FINAL_RESULTS)/5_route.odb
	cp $(CHANGE_RELEASE_SDC) $(CHANGE_FINAL_RESULTS)/5_route.sdc
	$(ORFS_LATE) WORK_HOME=$(CHANGE_FINAL) do-finish do-gds
	CHANGE_START=$(CHANGE_RELEASE) CHANGE_RESULT=$(CHANGE_FINAL_RESULTS)/6_final.odb CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt \
		CHANGE_COMPARE_REPORT=$(CHANGE_FINAL)/compare.txt $(CHANGE_OPENROAD) flow/change_compare.tcl 2>&1 \
		| tee $(ECO_LOGS)/change_final_compare.log
	for kind in $(CHANGE_FINAL_OUTPUTS); do cp $(CHANGE_FINAL_RESULTS)/6_final.$$kind $(ECO_RESULTS)/6_final.$$kind || exit 1; done
	cp $(CHANGE_FINAL_RESULTS)/6_final.gds $@

# the compare must fail on a copy of the spliced database in which one held net's wire is moved by one track
change-route-fault: $(ECO_RESULTS)/5_route.odb
	mkdir -p $(CHANGE_ROUTE)/fault
	CHANGE_RESULT=$(ECO_RESULTS)/5_route.odb CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt \
		CHANGE_FAULT_ODB=$(CHANGE_ROUTE)/fault/moved.odb $(CHANGE_OPENROAD) flow/change_route_fault.tcl \
		| tee $(ECO_LOGS)/change_route_fault.log
	! CHANGE_START=$(CHANGE_RELEASE) CHANGE_RESULT=$(CHANGE_ROUTE)/fault/moved.odb CHANGE_NETS=$(ECO_RESULTS)/change_nets.txt \
		CHANGE_COMPARE_REPORT=$(CHANGE_ROUTE)/fault/compare.txt $(CHANGE_OPENROAD) flow/change_compare.tcl \
		> $(ECO_LOGS)/change_compare_fault.log 2>&1
	grep -F "FAIL change compare: held net $$(sed -n "s/^fault: moved net \([^ ]*\) .*/\1/p" $(ECO_LOGS)/change_route_fault.log) differs" \
		$(ECO_LOGS)/change_compare_fault.log

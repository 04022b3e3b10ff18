SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD = build
WORK ?= $(BUILD)/flow
RESULTS = $(WORK)/results/asap7/levanzo_tkf/base
REPORTS = $(WORK)/reports/asap7/levanzo_tkf/base
LOGS = $(WORK)/logs/asap7/levanzo_tkf/base
CONFIG = signoff/levanzo_tkf.toml
THREADS = 8

# the platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# from the clock tree on, timing repair may use the hold buffers HB1xp67 to HB4xp67, which the platform's *xp*
# pattern bars with the other weak cells: one gives the delay of several plain buffers for less area
LATE_DONT_USE = *x1p*_ASAP7* A*xp*_ASAP7* I*xp*_ASAP7* M*xp*_ASAP7* N*xp*_ASAP7* O*xp*_ASAP7* X*xp*_ASAP7* \
	HAxp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis maps to LVT and RVT alone, and SLVT is left to timing repair where a path needs it
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(THREADS)
ORFS = $(ORFS_MAKE) DONT_USE_CELLS="$(DONT_USE)"
ORFS_LATE = $(ORFS_MAKE) DONT_USE_CELLS="$(LATE_DONT_USE)"

include scripts/checks.mk
include flow/views.mk
include formal/standin.mk
include scripts/clock_power.mk

.PHONY: synth floorplan place cts grt route eco final signoff signoff-base ci early check-place check-floorplan ir-place \
	check-floorplan-fault check-place-fault lock-design-bench clock-probe check-sram-clocks check-sram-clocks-fault clean

# flow stages. each stage is redone when the content of its inputs changes: the previous stage's database, its
# scripts, the settings and the cell lists. a digest of those inputs is rewritten only when it differs, so a
# new date alone (a fresh checkout, a touched file) redoes nothing.
RTL := $(shell python3 -c 'import json; print(" ".join(json.load(open("design.json"))["files"]))')
FLOW_SETTINGS = flow/config.mk
FLOW_CONSTRAINTS = constraints/flow.sdc constraints/clocks.tcl constraints/interfaces.tcl
DIGESTS = $(WORK)/digests

INPUTS_synth = $(RTL) $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS)
CELLS_synth = $(SYNTH_DONT_USE)
INPUTS_floorplan = $(FLOW_SETTINGS) flow/outline.tcl flow/scan_swap.tcl flow/design_queries.tcl flow/macros.tcl \
	flow/pdn.tcl flow/power_sources.tcl
INPUTS_place = $(FLOW_SETTINGS) flow/pins.tcl flow/scan_stitch.tcl flow/spares.tcl flow/spare_queries.tcl flow/place_repair.tcl \
	flow/port_buffers.tcl flow/design_queries.tcl
INPUTS_cts = $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) flow/pre_cts.tcl flow/post_cts.tcl flow/sram_clocks.tcl flow/design_queries.tcl \
	flow/clock_report.tcl flow/port_clock.tcl
INPUTS_grt = $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) flow/pre_grt.tcl flow/post_grt.tcl flow/grt_hold.tcl flow/clock_report.tcl
INPUTS_route = $(FLOW_SETTINGS)
INPUTS_eco = $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) flow/eco.tcl flow/eco_apply.tcl flow/vt_swap.tcl flow/clock_report.tcl
INPUTS_eco_buffers = $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) flow/eco_buffers.tcl
INPUTS_final = $(FLOW_SETTINGS) $(FLOW_CONSTRAINTS) flow/layer_rc.tcl
CELLS_floorplan = $(DONT_USE)
CELLS_place = $(DONT_USE)
CELLS_cts = $(LATE_DONT_USE)
CELLS_grt = $(LATE_DONT_USE)
CELLS_route = $(LATE_DONT_USE)
CELLS_eco = $(LATE_DONT_USE) $(ECO_PORT)
CELLS_eco_buffers = $(LATE_DONT_USE) $(ECO_HOLD)
CELLS_final = $(LATE_DONT_USE)

.PHONY: FORCE
FORCE:
$(DIGESTS)/%: FORCE
	@mkdir -p $(DIGESTS)
	@{ sha256sum $(INPUTS_$*) && echo "$(CELLS_$*) $(THREADS)"; } > $@.new || { rm -f $@.new; exit 1; }
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; echo "stage $* has new inputs"; fi

include eco/eco.mk

synth: $(RESULTS)/1_synth.odb
floorplan: $(RESULTS)/2_floorplan.odb
place: $(RESULTS)/3_place.odb
cts: $(RESULTS)/4_cts.odb
grt: $(RESULTS)/5_1_grt.odb
route: $(RESULTS)/5_3_fillcell.odb
eco: $(RESULTS)/5_5_eco.odb
final: $(RESULTS)/6_final.gds

$(RESULTS)/1_synth.odb: $(DIGESTS)/synth
	$(ORFS_MAKE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" do-yosys-canonicalize do-yosys do-1_synth

$(RESULTS)/2_floorplan.odb: $(RESULTS)/1_synth.odb $(DIGESTS)/floorplan
	$(ORFS) do-floorplan
	$(ORFS) run RUN_SCRIPT=flow/power_sources.tcl RUN_LOG_NAME_STEM=2_power_sources

# the drop analysis is fed on the straps of this floorplan, so the sign-off configuration includes these sources
$(RESULTS)/power_sources.toml: $(RESULTS)/2_floorplan.odb
	test -s $@

# spare groups join the globally placed logic ahead of repair and legalization, so the database that the
# resizer reads is the one with spares
$(RESULTS)/3_place.odb: $(RESULTS)/2_floorplan.odb $(DIGESTS)/place
	$(ORFS) do-3_1_place_gp_skip_io do-3_2_place_iop do-3_3_place_gp
	mv $(RESULTS)/3_3_place_gp.odb $(RESULTS)/3_3_place_logic.odb
	$(ORFS) run RUN_SCRIPT=flow/spares.tcl RUN_LOG_NAME_STEM=3_3_place_spares
	$(ORFS) do-3_4_place_resized do-3_5_place_dp do-3_place do-3_place.sdc

$(RESULTS)/4_cts.odb: $(RESULTS)/3_place.odb $(DIGESTS)/cts
	$(ORFS_LATE) do-cts

$(RESULTS)/5_1_grt.odb: $(RESULTS)/4_cts.odb $(DIGESTS)/grt
	$(ORFS_LATE) do-5_1_grt

$(RESULTS)/5_3_fillcell.odb: $(RESULTS)/5_1_grt.odb $(DIGESTS)/route
	$(ORFS_LATE) do-5_2_route do-5_3_fillcell

# port registers more than 36 ps from the mean on the extracted wires, where sign-off allows 47.05 and the release
# aims at 37, get their clock buffers swapped to a slower or faster flavour. the cells of setup paths under
# ECO_SETUP_MARGIN in the ECO's view get a faster flavour, and so do the buffers behind a clock gate whose enable
# keeps less than that margin, while the tree buffer that clocks such gates gets a slower one (flow/vt_swap.tcl).
# the ECO's view read setup 5.5 ps above sign-off in run r18 and 3.4 to 6.4 ps above it on run r19's layout, each
# time at the landing gates' enables, and the release keeps the +7.3 ps of release 1.0. a register still under the
# hold margin after the swaps gets faster tree buffers ahead of it where at most ECO_HOLD_CLOCK_REGISTERS registers
# sit behind each: with 32, swaps in the shared tree cut the landing gates' enable setup to +0.7 ps in run r22's
# ECO trials, against +12.5 ps with 4
ECO_PORT = ECO_PORT_CLOCK_LIMIT=36 ECO_SETUP_MARGIN=20 ECO_HOLD_CLOCK_REGISTERS=4
$(RESULTS)/5_4_eco.odb: $(RESULTS)/5_3_fillcell.odb $(DIGESTS)/eco
	$(ORFS_LATE) run RUN_SCRIPT=flow/eco.tcl RUN_LOG_NAME_STEM=5_4_eco $(ECO_PORT)
	$(ORFS_LATE) run RUN_SCRIPT=flow/eco_apply.tcl RUN_LOG_NAME_STEM=5_4_eco_apply

# the swaps must leave every endpoint at 0 ps of hold or more in the flow's view, which read about 6 ps below
# signoff's in run r08, 9 ps below in run r13 and equal to it in run r14. a miss stops the run with the endpoints
# named (flow/eco_buffers.tcl gives why no hold buffer is inserted there).
ECO_HOLD = ECO_HOLD_MARGIN=0
$(RESULTS)/5_5_eco.odb: $(RESULTS)/5_4_eco.odb $(DIGESTS)/eco_buffers
	$(ORFS_LATE) run RUN_SCRIPT=flow/eco_buffers.tcl RUN_LOG_NAME_STEM=5_5_eco_buffers $(ECO_HOLD)

# the final stage takes the ECO's database as the routed one
$(RESULTS)/6_final.gds: $(RESULTS)/5_5_eco.odb $(DIGESTS)/final
	cp $(RESULTS)/5_5_eco.odb $(RESULTS)/5_route.odb
	cp $(RESULTS)/5_1_grt.sdc $(RESULTS)/5_route.sdc
	$(ORFS_LATE) do-finish do-gds

# the tree stage's SRAM clock check, on the built tree and on a copy with one macro hung on the free-running net
# ahead of its gate, where it must fail
check-sram-clocks: cts
	$(ORFS_LATE) run RUN_SCRIPT=flow/check_sram_clocks.tcl RUN_LOG_NAME_STEM=check_sram_clocks

check-sram-clocks-fault: cts
	! $(ORFS_LATE) run RUN_SCRIPT=flow/check_sram_clocks.tcl RUN_LOG_NAME_STEM=check_sram_clocks_fault SRAM_CLOCK_FAULT=1
	grep -q "^FAIL sram clocks: .* is not driven by a clock gate of its own" $(LOGS)/check_sram_clocks_fault.log

# checks on the placed design
MODE_SDCS = constraints/func.sdc constraints/capture.sdc constraints/shift.sdc constraints/flow.sdc

check-place: place
	for sdc in $(MODE_SDCS); do \
		$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$(basename $$sdc .sdc) CHECK_SDC=$$sdc \
			$$([ $$sdc = constraints/shift.sdc ] && echo CHECK_FREE_PORTS=scan_en) || exit 1; \
	done

# the tree stage's global-route estimate of each register's clock latency against the extracted wires of the routed
# tree, grouped by the longest hop on the clock path (doc/plan.rst, clock tree). both views are timed in sessions
# of their own; the ECO stage's extraction is the reference.
clock-probe: route eco
	$(ORFS_LATE) run RUN_SCRIPT=flow/clock_probe.tcl RUN_LOG_NAME_STEM=clock_probe_global CLOCK_PROBE_VIEW=global \
		CLOCK_PROBE_OUT=$(abspath $(REPORTS))/clock_probe_global.txt
	$(ORFS_LATE) run RUN_SCRIPT=flow/clock_probe.tcl RUN_LOG_NAME_STEM=clock_probe_extracted CLOCK_PROBE_VIEW=extracted \
		CLOCK_PROBE_OUT=$(abspath $(REPORTS))/clock_probe_extracted.txt
	python3 scripts/clock_probe.py $(REPORTS)/clock_probe_global.txt $(REPORTS)/clock_probe_extracted.txt \
		$(REPORTS)/clock_probe.txt

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the floorplan check must fail on a damaged copy: stream pin moved, bank SRAM mirrored, chain cut, spares
# untied, clocked and missing
check-floorplan-fault: place
	$(ORFS) run RUN_SCRIPT=flow/floorplan_fault.tcl RUN_LOG_NAME_STEM=floorplan_fault
	! $(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
		PLACED_ODB=$(RESULTS)/floorplan_fault.odb POWER_SOURCES=$(RESULTS)/floorplan_fault_sources.toml
	grep -q "^FAIL: pin vec_valid" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: u_bank.* expected R0 with pins west" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: chain .* forks or stops" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: M9 strap of VDD .* has no source" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: spare: spare_.*_nand2_0/A is not tied low by its group" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: spare: spare_.*_flop/CLK is on a clock net of clk" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: spare: point .* from the nearest spare group" $(LOGS)/check_floorplan_fault.log
	grep -q "^FLOORPLAN FAIL" $(LOGS)/check_floorplan_fault.log

# the placement check on the damaged copy: an unclocked flop that is no spare, and the spares' faults
check-place-fault: check-floorplan-fault
	! $(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_fault CHECK_SDC=constraints/func.sdc \
		PLACED_ODB=$(RESULTS)/floorplan_fault.odb
	grep -q "^FAIL: spare: spare_.*_nand2_0/A is not tied low by its group" $(LOGS)/check_place_fault.log
	grep -A2 "^FAIL: check_setup reports" $(LOGS)/check_place_fault.log | grep -A1 "unclocked register" | grep -v spare_ \
		| grep -q "/CLK$$"
	grep -q "^PLACE CHECK FAIL" $(LOGS)/check_place_fault.log

# drop estimate on the placed design, with the cells at the projected full-rate power of 32 lanes
IR_CELL_MW = 19
IR_ACTIVITY = 0.2
ir-place:
	test -s $(RESULTS)/3_place.odb
	$(ORFS) run RUN_SCRIPT=flow/ir_place.tcl RUN_LOG_NAME_STEM=ir_place IR_CELL_MW=$(IR_CELL_MW) IR_ACTIVITY=$(IR_ACTIVITY)
	grep -E "^ir:|Worstcase voltage|Average voltage|Worstcase IR drop|Percentage drop" $(LOGS)/ir_place.log

# timing of every mode on a stage's database, such as make timing-4_cts
timing-%:
	for mode in func capture shift; do \
		$(ORFS) run RUN_SCRIPT=flow/report_timing.tcl RUN_LOG_NAME_STEM=timing_$*_$$mode TIMING_ODB=$*.odb \
			CHECK_SDC=constraints/$$mode.sdc $$([ $$mode = shift ] && echo CHECK_FREE_PORTS=scan_en) > /dev/null || exit 1; \
		grep -A4 "^wns" $(LOGS)/timing_$*_$$mode.log | sed "s/^/$$mode /"; \
	done

early: place
	signoff run $(CONFIG) -D results=$(RESULTS) --early $(RESULTS)/3_place.odb

lock-design-bench: $(RESULTS)/power_sources.toml
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci: lock-design-bench eco-lock-design-bench check-place early check-floorplan check-floorplan-fault check-place-fault

# release 1.2's whole sign-off and the own checks on its final layout; both run, and either failing fails the
# target. make signoff is release 1.2.1's (eco/eco.mk), which builds this layout first.
signoff-base: final views
	status=0; \
	signoff run $(CONFIG) -D results=$(RESULTS) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k checks || status=1; \
	exit $$status

clean:
	rm -rf $(WORK)

include flow/change.mk
include flow/change_route.mk

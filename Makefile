SHELL = /bin/bash
.SHELLFLAGS = -o pipefail -c

FLOW_HOME ?= /opt/orfs/flow
export FLOW_HOME

BUILD = build
WORK = $(BUILD)/flow
RESULTS = $(WORK)/results/asap7/levanzo_tkf/base
REPORTS = $(WORK)/reports/asap7/levanzo_tkf/base
LOGS = $(WORK)/logs/asap7/levanzo_tkf/base
CONFIG = signoff/levanzo_tkf.toml
THREADS = 4

# the platform sets DONT_USE_CELLS itself, so DFFHQx4 (no scan twin) is added on the command line
DONT_USE = *x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4*

# synthesis maps to LVT and RVT alone, and SLVT is left to timing repair where a path needs it
SYNTH_DONT_USE = $(DONT_USE) *_ASAP7_75t_SL

ORFS_MAKE = $(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(WORK) \
	NUM_CORES=$(THREADS)
ORFS = $(ORFS_MAKE) DONT_USE_CELLS="$(DONT_USE)"

include scripts/checks.mk

.PHONY: synth floorplan place cts route final signoff ci early check-place check-floorplan check-floorplan-fault \
	lock-design-bench clean

# flow stages
synth:
	$(ORFS_MAKE) DONT_USE_CELLS="$(SYNTH_DONT_USE)" synth

floorplan: synth
	$(ORFS) floorplan

place: floorplan
	$(ORFS) place

cts: place
	$(ORFS) cts

route: cts
	$(ORFS) route

final: route
	$(ORFS) finish

# checks on the placed design
MODE_SDCS = constraints/func.sdc constraints/capture.sdc constraints/shift.sdc constraints/flow.sdc

check-place: place
	for sdc in $(MODE_SDCS); do \
		$(ORFS) run RUN_SCRIPT=flow/check_place.tcl RUN_LOG_NAME_STEM=check_place_$$(basename $$sdc .sdc) CHECK_SDC=$$sdc \
			$$([ $$sdc = constraints/shift.sdc ] && echo CHECK_FREE_PORTS=scan_en) || exit 1; \
	done

check-floorplan: place
	$(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan

# the floorplan check must fail on a damaged copy: stream pin moved, bank SRAM mirrored, chain cut
check-floorplan-fault: place
	$(ORFS) run RUN_SCRIPT=flow/floorplan_fault.tcl RUN_LOG_NAME_STEM=floorplan_fault
	! $(ORFS) run RUN_SCRIPT=flow/check_floorplan.tcl RUN_LOG_NAME_STEM=check_floorplan_fault \
		PLACED_ODB=$(RESULTS)/floorplan_fault.odb
	grep -q "^FAIL: pin vec_valid" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: u_bank.* expected R0 with pins west" $(LOGS)/check_floorplan_fault.log
	grep -q "^FAIL: chain .* forks or stops" $(LOGS)/check_floorplan_fault.log
	grep -q "^FLOORPLAN FAIL" $(LOGS)/check_floorplan_fault.log

early: place
	signoff run $(CONFIG) --early $(RESULTS)/3_place.odb

lock-design-bench:
	signoff run $(CONFIG) --only lock,design,bench,coverage,mutants

ci: lock-design-bench check-place early check-floorplan check-floorplan-fault

signoff: final
	signoff run $(CONFIG)

clean:
	rm -rf $(WORK)

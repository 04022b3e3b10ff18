# included by the Makefile once BUILD, RESULTS and LOGS are set

CHECKS = $(BUILD)/checks
CHECK_THREADS = 3
CHECK_OPENROAD = openroad -no_init -threads 1 -exit

SYNTH_NETLIST = $(RESULTS)/1_2_yosys.v
START_ODB = $(RESULTS)/2_floorplan.odb
FINAL_ODB = $(RESULTS)/6_final.odb
FINAL_NETLIST = $(RESULTS)/6_final.v
FINAL_SPEF = $(RESULTS)/6_final.spef

# the RTL's design file, and the same for the reset simulation, where rtl stands for the root's
CHECK_DESIGN = design.json
RESET_X_RTL = rtl

# the specification's figures
START_UTILIZATION_PCT = 54
START_UTILIZATION_TOLERANCE_PCT = 1
SLVT_LIMIT_PCT = 25
IDLE_POWER_LIMIT_PCT = 15
QUARTER_POWER_LIMIT_PCT = 40

# inputs, which a dry run on an earlier stage can override
SCAN_NETLIST = $(FINAL_NETLIST)
END_ODB = $(FINAL_ODB)
SLVT_ODB = $(FINAL_ODB)
POWER_NETLIST = $(FINAL_NETLIST)
POWER_SPEF = $(FINAL_SPEF)
LATENCY_ODB = $(FINAL_ODB)
LATENCY_SPEF = $(FINAL_SPEF)

# the bench's window for the power runs, in ns
POWER_FROM_FIGURE = window_start_ns
POWER_TO_FIGURE = window_end_ns

.PHONY: checks checks-faults scan-shift scan-shift-fault reset-x reset-x-rtl reset-x-synth reset-x-final \
	reset-x-fault utilization utilization-start utilization-end utilization-fault slvt slvt-fault power \
	power-fault power-units-fault clock-latency clock-latency-fault sram-scan sram-scan-fault spares spares-fault \
	base-digest base-digest-check base-digest-fault

checks: scan-shift reset-x sram-scan utilization slvt power clock-power clock-latency views-compare mutant-standin spares

checks-faults: scan-shift-fault reset-x-fault sram-scan-fault utilization-fault slvt-fault power-fault power-units-fault sram-gate-fault \
	clock-power-fault clock-latency-fault views-compare-fault mutant-standin-fault check-sram-clocks-fault spares-fault

# scan shift through every chain, lengths from the flow's chain report and the netlist
scan-shift:
	scripts/scan_shift.sh $(SCAN_NETLIST) $(CHECKS)/scan $(LOGS)

# a chain cut in a copy of the netlist must fail against the intact chain's length
scan-shift-fault:
	@mkdir -p $(CHECKS)
	! scripts/scan_shift.sh $(SCAN_NETLIST) $(CHECKS)/scan_fault $(LOGS) 3 > $(CHECKS)/scan_fault.log 2>&1
	grep "^FAIL scan shift: SCAN FAIL" $(CHECKS)/scan_fault.log

# no control output unknown after reset, in four-state simulation
reset-x: reset-x-rtl reset-x-synth reset-x-final

reset-x-rtl:
	scripts/reset_x.sh $(RESET_X_RTL) $(CHECKS)/reset_x_rtl

reset-x-synth:
	scripts/reset_x.sh $(SYNTH_NETLIST) $(CHECKS)/reset_x_synth

reset-x-final:
	scripts/reset_x.sh $(FINAL_NETLIST) $(CHECKS)/reset_x_final

# a reset that is never asserted leaves the state unknown
reset-x-fault:
	@mkdir -p $(CHECKS)
	! scripts/reset_x.sh $(SYNTH_NETLIST) $(CHECKS)/reset_x_fault +no_reset > $(CHECKS)/reset_x_fault.log 2>&1
	grep "^FAIL reset x .*unknown" $(CHECKS)/reset_x_fault.log

# every SRAM macro clocked in each cycle with scan_en, its ce set or clear, on the RTL with the wrapper assertions
sram-scan:
	CHECK_DESIGN=$(CHECK_DESIGN) scripts/sram_scan.sh $(CHECKS)/sram_scan

# the query wrapper's gate with its test enable tied low must be stopped by the wrapper assertion
sram-scan-fault:
	@mkdir -p $(CHECKS)
	! scripts/sram_scan.sh $(CHECKS)/sram_scan_fault fault > $(CHECKS)/sram_scan_fault.log 2>&1
	grep "^FAIL sram scan: wrapper assertion fired, .*u_query\.u_sram: no clock edge in a cycle where the macro samples" \
		$(CHECKS)/sram_scan_fault.log

# cells, taps and macros over the core, after the taps and at the end
utilization: utilization-start utilization-end

utilization-start:
	ODB=$(START_ODB) STAGE=start TARGET_PCT=$(START_UTILIZATION_PCT) \
		TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT) $(CHECK_OPENROAD) scripts/utilization.tcl

utilization-end:
	ODB=$(END_ODB) STAGE=end $(CHECK_OPENROAD) scripts/utilization.tcl

# the same floorplan against a target ten points off must fail
utilization-fault:
	@mkdir -p $(CHECKS)
	! ODB=$(START_ODB) STAGE=start TARGET_PCT=$$(( $(START_UTILIZATION_PCT) - 10 )) \
		TOLERANCE_PCT=$(START_UTILIZATION_TOLERANCE_PCT) $(CHECK_OPENROAD) scripts/utilization.tcl \
		> $(CHECKS)/utilization_fault.log 2>&1
	grep "^FAIL utilization: starting utilization" $(CHECKS)/utilization_fault.log

# share of SLVT among the standard cells
slvt:
	ODB=$(SLVT_ODB) LIMIT_PCT=$(SLVT_LIMIT_PCT) $(CHECK_OPENROAD) scripts/slvt_share.tcl

# every cell swapped to SLVT in memory must fail
slvt-fault:
	@mkdir -p $(CHECKS)
	! ODB=$(SLVT_ODB) LIMIT_PCT=$(SLVT_LIMIT_PCT) SLVT_FAULT=1 $(CHECK_OPENROAD) scripts/slvt_share.tcl \
		> $(CHECKS)/slvt_fault.log 2>&1
	grep "^FAIL slvt share: SLVT is" $(CHECKS)/slvt_fault.log

# idle and quarter-load standard-cell power against full rate, at the typical corner, and each run's power
# by unit in power_by_unit_RUN.txt
power:
	THREADS=$(CHECK_THREADS) POWER_FROM_FIGURE=$(POWER_FROM_FIGURE) POWER_TO_FIGURE=$(POWER_TO_FIGURE) \
		IDLE_LIMIT_PCT=$(IDLE_POWER_LIMIT_PCT) QUARTER_LIMIT_PCT=$(QUARTER_POWER_LIMIT_PCT) \
		scripts/power.sh $(POWER_NETLIST) $(POWER_SPEF) $(CHECKS)/power

# the figures of the last power run against limits of a tenth must fail
power-fault:
	@mkdir -p $(CHECKS)
	! python3 scripts/power_runs.py ratios $(CHECKS)/power --idle-limit 1.5 --quarter-limit 4 \
		> $(CHECKS)/power_fault.log 2>&1
	grep "^FAIL power: idle is" $(CHECKS)/power_fault.log

# the idle trace of the last power run, with the lanes looked up under a name that the netlist doesn't use
power-units-fault:
	@mkdir -p $(CHECKS)/power_units_fault
	! NETLIST=$(POWER_NETLIST) SPEF=$(POWER_SPEF) SDC=constraints/func.sdc VCD=$(CHECKS)/power/idle.vcd \
		SCOPE=power_trace/bench/dut RUN=idle RESULT=$(CHECKS)/power_units_fault/idle.power POWER_UNITS_FAULT=1 \
		sta -no_init -exit scripts/power.tcl > $(CHECKS)/power_units_fault.log 2>&1
	grep "^FAIL power (idle): unit 'lanes' matches no instance" $(CHECKS)/power_units_fault.log

# latency and skew of each clock at both corners and in every mode
clock-latency:
	THREADS=$(CHECK_THREADS) scripts/clock_latency.sh $(LATENCY_ODB) $(LATENCY_SPEF) $(CHECKS)/clock_latency

# an SDC that lost the ring clock leaves the ring registers unclocked
clock-latency-fault:
	@mkdir -p $(CHECKS)
	! THREADS=$(CHECK_THREADS) CLOCK_FAULT=1 scripts/clock_latency.sh $(LATENCY_ODB) $(LATENCY_SPEF) \
		$(CHECKS)/clock_latency_fault > $(CHECKS)/clock_latency_fault.log 2>&1
	grep "^FAIL clock latency (slow func): .* have no single clock" $(CHECKS)/clock_latency_fault.log

# the final layout's spares as placed, and within reach of every point of the rows. SPARE_USED names a list of
# the spares that a change in metal only took, which must be wired instead of tied.
SPARE_REACH := $(shell sed -n "s/^export SPARE_REACH = //p" flow/config.mk)
PLACED_ODB = $(RESULTS)/3_place.odb
SPARE_USED =
spares:
	SPARE_ODB=$(FINAL_ODB) SPARE_REFERENCE=$(PLACED_ODB) SPARE_REACH=$(SPARE_REACH) SPARE_USED=$(SPARE_USED) \
		$(CHECK_OPENROAD) flow/check_spares.tcl

# one group removed must break the reach, and one spare moved by a site must differ from the placed design
spares-fault:
	@mkdir -p $(CHECKS)
	! SPARE_ODB=$(FINAL_ODB) SPARE_REACH=$(SPARE_REACH) SPARE_FAULT=remove_group $(CHECK_OPENROAD) \
		flow/check_spares.tcl > $(CHECKS)/spares_fault_group.log 2>&1
	grep -m1 "^FAIL spares: point .* from the nearest spare group" $(CHECKS)/spares_fault_group.log
	! SPARE_ODB=$(FINAL_ODB) SPARE_REFERENCE=$(PLACED_ODB) SPARE_REACH=$(SPARE_REACH) SPARE_FAULT=moved \
		$(CHECK_OPENROAD) flow/check_spares.tcl > $(CHECKS)/spares_fault_moved.log 2>&1
	grep "^FAIL spares: .* is moved from" $(CHECKS)/spares_fault_moved.log

# digest of the released layout's base layers and pins, which a change in metal only must start from. make
# base-digest writes it from a built layout, and base-digest-check compares a built layout with it.
BASE_DIGEST = views/levanzo_tkf.base.txt
BASE_ODB = $(FINAL_ODB)
BASE_LABEL = the final layout
base-digest:
	BASE_ODB=$(BASE_ODB) BASE_DIGEST_OUT=$(BASE_DIGEST) BASE_LABEL="$(BASE_LABEL)" $(CHECK_OPENROAD) flow/base_digest.tcl

base-digest-check:
	BASE_ODB=$(BASE_ODB) BASE_DIGEST=$(BASE_DIGEST) $(CHECK_OPENROAD) flow/base_digest.tcl

# the same layout with one cell moved by a site must differ
base-digest-fault:
	@mkdir -p $(CHECKS)
	! BASE_ODB=$(BASE_ODB) BASE_DIGEST=$(BASE_DIGEST) BASE_FAULT=1 $(CHECK_OPENROAD) flow/base_digest.tcl \
		> $(CHECKS)/base_digest_fault.log 2>&1
	grep "^FAIL base: the layout's base layers and pins differ" $(CHECKS)/base_digest_fault.log

# the netlist of a stage's database, for a dry run before the final layout
netlist-%:
	@mkdir -p $(CHECKS)/dry
	ODB=$(RESULTS)/$*.odb NETLIST=$(CHECKS)/dry/$*.v $(CHECK_OPENROAD) scripts/write_netlist.tcl

# included by the Makefile after scripts/checks.mk

# the idle run of make power, which a run on another build can override
CLOCK_POWER_NETLIST = $(POWER_NETLIST)
CLOCK_POWER_SPEF = $(POWER_SPEF)
CLOCK_POWER_TRACE = $(CHECKS)/power/idle.vcd
CLOCK_POWER_UNITS = $(CHECKS)/power/power_by_unit_idle.txt
CLOCK_POWER_SOURCE = the idle power run in $(CHECKS)/power
CLOCK_POWER_RESULT = $(CHECKS)/clock_power/clock_power_idle.txt
CLOCK_POWER_FAULT = $(CHECKS)/clock_power_fault

.PHONY: clock-power clock-power-fault

# idle clock power by part of the tree, which must add up to the clock tree of the power by unit
clock-power:
	THREADS=$(CHECK_THREADS) SOURCE="$(CLOCK_POWER_SOURCE)" scripts/clock_power.sh $(CLOCK_POWER_NETLIST) \
		$(CLOCK_POWER_SPEF) $(CLOCK_POWER_TRACE) $(CLOCK_POWER_UNITS) $(CLOCK_POWER_RESULT)

# an SRAM pin buffer renamed in a copy of the netlist can't be classified, and a units' report with its clock
# tree 0.05 mW high doesn't match the parts. the buffer's name may stand behind its module's path, escaped and
# followed by two spaces
clock-power-fault:
	@mkdir -p $(CLOCK_POWER_FAULT)
	sed '0,/\([ /]\)sram_pin_buffer[0-9]*\( *\)(/s//\1renamed_clock_buffer\2(/' $(CLOCK_POWER_NETLIST) > $(CLOCK_POWER_FAULT)/renamed.v
	grep -q "[ /]renamed_clock_buffer *(" $(CLOCK_POWER_FAULT)/renamed.v
	! THREADS=$(CHECK_THREADS) scripts/clock_power.sh $(CLOCK_POWER_FAULT)/renamed.v $(CLOCK_POWER_SPEF) \
		$(CLOCK_POWER_TRACE) $(CLOCK_POWER_UNITS) $(CLOCK_POWER_FAULT)/renamed.txt > $(CLOCK_POWER_FAULT)/renamed.out 2>&1
	grep "^FAIL clock power: [^ ]*renamed_clock_buffer .* no tree step gives" $(CLOCK_POWER_FAULT)/renamed.out
	awk '/^clock tree / { $$7 = sprintf("%.4f", $$7 + 0.05) } { print }' $(CLOCK_POWER_UNITS) \
		> $(CLOCK_POWER_FAULT)/power_by_unit_idle.txt
	! cmp -s $(CLOCK_POWER_UNITS) $(CLOCK_POWER_FAULT)/power_by_unit_idle.txt
	! THREADS=$(CHECK_THREADS) scripts/clock_power.sh $(CLOCK_POWER_NETLIST) $(CLOCK_POWER_SPEF) $(CLOCK_POWER_TRACE) \
		$(CLOCK_POWER_FAULT)/power_by_unit_idle.txt $(CLOCK_POWER_FAULT)/total.txt > $(CLOCK_POWER_FAULT)/total.out 2>&1
	grep "^FAIL clock power: the parts add up to .* the units' clock tree is" $(CLOCK_POWER_FAULT)/total.out

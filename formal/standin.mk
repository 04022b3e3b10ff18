# stand-ins for the mutant survivors that the sign-off proof leaves undecided, included by the Makefile once BUILD is
# set

STANDIN = $(BUILD)/standin

.PHONY: mutant-standin mutant-standin-fault sram-gate-fault

mutant-standin:
	formal/standin.sh check $(STANDIN)/check $(CHECK_DESIGN)

# a drain order that never empties, a product loaded with its operands, a reset shorter than its minimum, a
# queue that sends the youngest candidate first and a beat whose query row was not read in the cycle before it must
# each be found
mutant-standin-fault:
	@mkdir -p $(STANDIN)
	! formal/standin.sh fault $(STANDIN)/fault > $(STANDIN)/fault.log 2>&1
	grep "^FAIL heap drain pick (release 1.0 survivor 32): counterexample on the defect" $(STANDIN)/fault.log
	grep "^FAIL lane product load (survivor 11): counterexample on the defect" $(STANDIN)/fault.log
	grep "^FAIL reduce reset flags (survivor 12): counterexample on the defect" $(STANDIN)/fault.log
	grep "^FAIL bank index order (survivors 1, 25): .* took index" $(STANDIN)/fault.log
	grep "^FAIL query read before lane load (survivor 16): .* without a query read .*, its first failure$$" \
		$(STANDIN)/fault.log

# a bank's SRAM gate enabled from the D input of its macro's ce, and the query SRAM gate enabled always, must each
# stop the workload run with the SRAM clock gate assertion, and the intact RTL must pass that run
sram-gate-fault:
	formal/sram_gate_fault.sh $(STANDIN)/sram_gate_fault

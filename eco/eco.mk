# included by the Makefile once BUILD, DIGESTS and CHECKS are set

# Release 1.2.1 changes function by patches on a copy of release 1.2's sources, which stay as they are so that
# make still rebuilds release 1.2's layout. The copy has its own design file, and its cases come from its patched
# generator.
ECO = $(BUILD)/eco
ECO_TREE = $(ECO)/tree
ECO_PATCHES = eco/tkf_csr.patch eco/tkf_checks.patch eco/tkf_model.patch eco/gen_cases.patch
ECO_SOURCES = design.json $(RTL) model/tkf_model.py tests/gen_cases.py $(wildcard tests/*.sv) $(wildcard tb/*.sv) \
	$(wildcard sim/*.sv)
INPUTS_eco_tree = $(ECO_PATCHES) $(ECO_SOURCES) eco/tree_design.py

# a patch that needs fuzz, is applied already or leaves a reject stops the build
ECO_APPLY = for patch in $(2); do \
		patch -d $(1) -p1 --fuzz=0 --forward --batch --no-backup-if-mismatch -i $(CURDIR)/$$patch || exit 1; \
	done

ECO_CONFIG = signoff/levanzo_tkf_eco.toml

.PHONY: eco-tree eco-cases-check eco-reset-x eco-checks eco-faults eco-patch-fault eco-cases-fault eco-reset-x-fault \
	eco-checks-final eco-spares-fault eco-standin-fault eco-shift-after-use eco-shift-after-use-fault \
	eco-lock-design-bench

eco-tree: $(ECO_TREE)/design.json

$(ECO_TREE)/design.json: $(DIGESTS)/eco_tree
	rm -rf $(ECO_TREE)
	mkdir -p $(ECO_TREE)/tests
	cp -r rtl model tb sim $(ECO_TREE)
	cp tests/gen_cases.py tests/*.sv $(ECO_TREE)/tests
	$(call ECO_APPLY,$(ECO_TREE),$(ECO_PATCHES))
	python3 $(ECO_TREE)/tests/gen_cases.py > $(ECO)/gen_cases.log
	python3 eco/tree_design.py design.json $(ECO_TREE) > $@.new
	mv $@.new $@

# the copy's cases against what its generator writes now
eco-cases-check: eco-tree
	python3 $(ECO_TREE)/tests/gen_cases.py --check

# no control output unknown after reset, on the patched RTL
eco-reset-x: eco-tree
	scripts/reset_x.sh $(ECO_TREE)/design.json $(CHECKS)/eco_reset_x_rtl

# a scan shift after functional use, then both resets and traffic, with the patched RTL's assertions armed
eco-shift-after-use: eco-tree
	scripts/shift_after_use.sh $(CHECKS)/eco_shift_after_use $(ECO_TREE)/design.json

eco-checks: eco-cases-check eco-reset-x eco-shift-after-use eco-assertions-netlist

# the assertion patch alone changes simulation code only. release 1.2's RTL with it is synthesized with the synth
# stage's settings, and sign-off's equivalence check proves the delivered layout against that synthesis.
ASSERTIONS = $(ECO)/assertions
ASSERTIONS_SYNTH_RESULTS = $(ASSERTIONS)/synth/results/asap7/levanzo_tkf/base
ASSERTIONS_RESULTS = $(ASSERTIONS)/results
ASSERTIONS_RTL = $(patsubst rtl/%,$(ASSERTIONS)/rtl/%,$(RTL))

.PHONY: eco-assertions-netlist
eco-assertions-netlist: $(FINAL_ODB) $(RESULTS)/power_sources.toml
	rm -rf $(ASSERTIONS)
	mkdir -p $(ASSERTIONS) $(ASSERTIONS_RESULTS)
	cp -r rtl $(ASSERTIONS)
	$(call ECO_APPLY,$(ASSERTIONS),eco/tkf_checks.patch)
	$(MAKE) --no-print-directory -f $(FLOW_HOME)/Makefile DESIGN_CONFIG=flow/config.mk WORK_HOME=$(ASSERTIONS)/synth \
		NUM_CORES=$(THREADS) DONT_USE_CELLS="$(SYNTH_DONT_USE)" VERILOG_FILES="$(ASSERTIONS_RTL)" \
		do-yosys-canonicalize do-yosys > $(ASSERTIONS)/synth.log 2>&1
	ln -s $(CURDIR)/$(ASSERTIONS_SYNTH_RESULTS)/1_2_yosys.v $(ASSERTIONS_RESULTS)/1_2_yosys.v
	for file in 6_final.odb 6_final.gds power_sources.toml; do ln -s $(CURDIR)/$(RESULTS)/$$file $(ASSERTIONS_RESULTS)/$$file || exit 1; done
	signoff run signoff/levanzo_tkf.toml --only equiv -j $(THREADS) -D results=$(ASSERTIONS_RESULTS) \
		--out $(ASSERTIONS)/signoff > $(ASSERTIONS)/equiv.txt 2>&1
	grep "^PASS  equiv " $(ASSERTIONS)/equiv.txt

# the configuration takes release 1.2's power sources, which the floorplan writes
eco-lock-design-bench: eco-tree $(RESULTS)/power_sources.toml
	signoff run $(ECO_CONFIG) --only lock,design,bench

eco-faults: eco-patch-fault eco-cases-fault eco-reset-x-fault eco-shift-after-use-fault eco-standin-fault

# release 1.2's RTL, whose assertions stay armed through the shift, must fail the same run
eco-shift-after-use-fault:
	@mkdir -p $(CHECKS)
	! scripts/shift_after_use.sh $(CHECKS)/eco_shift_after_use_fault design.json \
		> $(CHECKS)/eco_shift_after_use_fault.log 2>&1
	grep "^FAIL shift after use: seed 1, assertion fired: heap node 7 above k holds an entry" \
		$(CHECKS)/eco_shift_after_use_fault.log

# the register patch on a copy in which the line that declares error_q has changed must not apply
eco-patch-fault:
	rm -rf $(ECO)/patch_fault
	mkdir -p $(ECO)/patch_fault
	cp -r rtl $(ECO)/patch_fault
	sed -i "s/logic \[2:0\] *error_q;/logic [2:0] error_q ;/" $(ECO)/patch_fault/rtl/tkf_csr.sv
	! ( $(call ECO_APPLY,$(ECO)/patch_fault,eco/tkf_csr.patch) ) > $(ECO)/patch_fault.log 2>&1
	grep -q "FAILED" $(ECO)/patch_fault.log

# one step of the ring run changed in a copy of the cases must be found
eco-cases-fault: eco-tree
	rm -rf $(ECO)/cases_fault
	cp -r $(ECO_TREE)/tests/cases $(ECO)/cases_fault
	sed -i "\$$s/^0/1/" $(ECO)/cases_fault/ring/steps.hex
	! python3 $(ECO_TREE)/tests/gen_cases.py --check --out $(ECO)/cases_fault > $(ECO)/cases_fault.log 2>&1
	grep "^cases out of date: ring/steps.hex$$" $(ECO)/cases_fault.log

# a reset that is never asserted leaves the patched RTL unknown
eco-reset-x-fault: eco-tree
	@mkdir -p $(CHECKS)
	! scripts/reset_x.sh $(ECO_TREE)/design.json $(CHECKS)/eco_reset_x_fault +no_reset > $(CHECKS)/eco_reset_x_fault.log 2>&1
	grep "^FAIL reset x .*unknown" $(CHECKS)/eco_reset_x_fault.log

# hand-off views of the changed layout
ECO_VIEWS = $(ECO)/views
.PHONY: eco-views
eco-views:
	$(MAKE) --no-print-directory views VIEWS=$(ECO_VIEWS) VIEWS_FROM=$(ECO)/results

# the own checks on release 1.2.1's changed layout. the floorplan, placement and scan chains are release 1.2's,
# since the change is in metal only, and the checks that read the RTL take the patched copy.
ECO_CHECKS = $(ECO)/checks
ECO_SPARE_LIST = $(ECO_RESULTS)/change_spares.txt
ECO_FINAL = FINAL_ODB=$(ECO_RESULTS)/6_final.odb FINAL_NETLIST=$(ECO_RESULTS)/6_final.v \
	FINAL_SPEF=$(ECO_RESULTS)/6_final.spef SYNTH_NETLIST=$(ECO_SYNTH_RESULTS)/1_2_yosys.v CHECKS=$(ECO_CHECKS) \
	VIEWS=$(ECO)/views VIEWS_FROM=$(ECO_RESULTS) STANDIN=$(ECO)/standin CHECK_DESIGN=$(ECO_TREE)/design.json \
	RESET_X_RTL=$(ECO_TREE)/design.json SPARE_USED=$(ECO_SPARE_LIST)

# scan shift reads release 1.2's chain report, as the new flop joins no chain. the power runs keep the root's
# bench, because the patches leave its workload, quarter and idle cases as they are.
eco-checks-final: eco-tree
	test -s $(ECO_SPARE_LIST)
	$(MAKE) --no-print-directory -k checks $(ECO_FINAL)

# an unused spare wired to a changed net, a used spare left out of the list, and a used spare moved by a site or
# swapped to another Vt must each fail on the changed layout
ECO_SPARES = SPARE_ODB=$(ECO_RESULTS)/6_final.odb SPARE_REFERENCE=$(PLACED_ODB) SPARE_REACH=$(SPARE_REACH)
ECO_SPARE_FIRST = $$(grep -m1 -v "^\#" $(ECO_SPARE_LIST) | cut -d" " -f1)

eco-spares-fault:
	@mkdir -p $(ECO_CHECKS)
	! $(ECO_SPARES) SPARE_USED=$(ECO_SPARE_LIST) SPARE_FAULT=wired_unused $(CHECK_OPENROAD) flow/check_spares.tcl \
		> $(ECO_CHECKS)/spares_fault_wired.log 2>&1
	grep "^FAIL spares: spare_[^ ]* is not tied low by its group" $(ECO_CHECKS)/spares_fault_wired.log
	grep -v "^spare_[^ ]*_flop " $(ECO_SPARE_LIST) > $(ECO_CHECKS)/spares_without_flop.txt
	! $(ECO_SPARES) SPARE_USED=$(ECO_CHECKS)/spares_without_flop.txt $(CHECK_OPENROAD) flow/check_spares.tcl \
		> $(ECO_CHECKS)/spares_fault_unlisted.log 2>&1
	grep "^FAIL spares: spare_[^ ]*_flop/CLK is on a clock net" $(ECO_CHECKS)/spares_fault_unlisted.log
	! $(ECO_SPARES) SPARE_USED=$(ECO_SPARE_LIST) SPARE_FAULT=moved SPARE_FAULT_CELL=$(ECO_SPARE_FIRST) \
		$(CHECK_OPENROAD) flow/check_spares.tcl > $(ECO_CHECKS)/spares_fault_moved.log 2>&1
	grep "^FAIL spares: $(ECO_SPARE_FIRST) is moved from" $(ECO_CHECKS)/spares_fault_moved.log
	! $(ECO_SPARES) SPARE_USED=$(ECO_SPARE_LIST) SPARE_FAULT=resized SPARE_FAULT_CELL=$(ECO_SPARE_FIRST) \
		$(CHECK_OPENROAD) flow/check_spares.tcl > $(ECO_CHECKS)/spares_fault_resized.log 2>&1
	grep "^FAIL spares: $(ECO_SPARE_FIRST) is resized from" $(ECO_CHECKS)/spares_fault_resized.log

# the stand-in proofs read the copy's units, so a copy whose reduction tree loads the lane products in every
# cycle must fail the lane proof
eco-standin-fault: eco-tree
	rm -rf $(ECO)/standin_fault
	mkdir -p $(ECO)/standin_fault
	cp -r $(ECO_TREE)/rtl $(ECO)/standin_fault
	sed -i "s/^      op_valid <= s1_valid;$$/      op_valid <= 1'b1;/" $(ECO)/standin_fault/rtl/tkf_reduce.sv
	test $$(diff $(ECO_TREE)/rtl/tkf_reduce.sv $(ECO)/standin_fault/rtl/tkf_reduce.sv | grep -c "^>") -eq 1
	sed "s#$(ECO_TREE)/rtl/#$(ECO)/standin_fault/rtl/#" $(ECO_TREE)/design.json > $(ECO)/standin_fault/design.json
	! formal/standin.sh check $(ECO)/standin_fault/check $(ECO)/standin_fault/design.json > $(ECO)/standin_fault.log 2>&1
	grep "^FAIL lane product load (survivor 11): counterexample" $(ECO)/standin_fault.log

# make signoff, release 1.2.1 from a clean checkout: release 1.2's layout, checked against its digest by make change, the change
# and its route, the views of the changed layout, then its sign-off and the own checks on it
.PHONY: signoff
signoff: change-final eco-views
	status=0; \
	signoff run $(ECO_CONFIG) -j $(THREADS) --record || status=1; \
	$(MAKE) --no-print-directory -k eco-checks eco-checks-final || status=1; \
	exit $$status

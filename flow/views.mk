# included by the Makefile once BUILD, RESULTS and ORFS are set

VIEWS = $(BUILD)/views
VIEWS_NAME = levanzo_tkf
VIEWS_THREADS = 2
VIEWS_MODES = func capture shift
VIEWS_CORNERS = ss ff
VIEWS_CORNER_ss = slow
VIEWS_CORNER_ff = fast

# the final database, which a dry run can take from another folder or stage (VIEWS_FROM=...,
# VIEWS_PARASITICS=placement VIEWS_CLOCKS=ideal)
VIEWS_FROM = $(RESULTS)
VIEWS_ODB = $(VIEWS_FROM)/6_final.odb
VIEWS_GDS = $(VIEWS_FROM)/6_final.gds
VIEWS_PARASITICS = extract
VIEWS_CLOCKS = propagated

VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS)/logs VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CLOCKS=$(VIEWS_CLOCKS) run

VIEWS_FILES = $(VIEWS)/$(VIEWS_NAME).gds $(VIEWS)/$(VIEWS_NAME).lef $(VIEWS)/$(VIEWS_NAME).v \
	$(VIEWS_CORNERS:%=$(VIEWS)/$(VIEWS_NAME)_%.spef) $(VIEWS_CORNERS:%=$(VIEWS)/$(VIEWS_NAME)_%.lib) \
	$(VIEWS_CORNERS:%=$(VIEWS)/$(VIEWS_NAME)_%_hold.lib) \
	$(VIEWS_MODES:%=$(VIEWS)/$(VIEWS_NAME)_%.sdc)

# the port budgets of the mode SDCs come from signoff's helper, which the written views no longer need
VIEWS_CONSTRAINTS = constraints/clocks.tcl constraints/interfaces.tcl constraints/async_resets.tcl /opt/signoff/sdc.tcl

.PHONY: views views-compare views-compare-fault views-compare-corner-fault views-compare-hold-fault picture

# every session loads the whole layout, so they run one after another
.NOTPARALLEL: views views-compare

views: $(VIEWS_FILES)

# the final database is written just ahead of the GDS, so each view is redone when either is new
$(VIEWS_ODB): $(VIEWS_GDS)
VIEWS_DATABASE = $(VIEWS_ODB) $(VIEWS_GDS)

$(VIEWS)/$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(VIEWS_NAME).lef $(VIEWS)/$(VIEWS_NAME).v &: $(VIEWS_DATABASE) flow/views_layout.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

# parasitics, the setup model and the hold model, one corner a session. with several corners loaded, every model
# gets the slow clock-to-output.
$(VIEWS)/$(VIEWS_NAME)_%_hold.lib $(VIEWS)/$(VIEWS_NAME)_%.lib $(VIEWS)/$(VIEWS_NAME)_%.spef: $(VIEWS_DATABASE) \
		constraints/views.sdc $(VIEWS_CONSTRAINTS) flow/views_model.tcl $(FLOW_SETTINGS)
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* VIEWS_CORNER=$(VIEWS_CORNER_$*) \
		VIEWS_CORNER_NAME=$*

# constraints of each mode, port delays against the clock tree at the slow corner's parasitics
$(VIEWS)/$(VIEWS_NAME)_%.sdc: $(VIEWS_DATABASE) $(VIEWS)/$(VIEWS_NAME)_ss.spef constraints/%.sdc $(VIEWS_CONSTRAINTS) \
		flow/views_sdc.tcl $(FLOW_SETTINGS)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* VIEWS_MODE=$* \
		VIEWS_PARASITICS_FILE=$(VIEWS)/$(VIEWS_NAME)_ss.spef

# each corner's model against flat timing of the netlist and parasitics that it was written from
VIEWS_COMPARE = $(VIEWS)/compare
views_compare = VIEWS_DIR=$(VIEWS) VIEWS_NAME=$(VIEWS_NAME) VIEWS_CORNER_NAME=$(1) \
	VIEWS_LIBRARIES="$$($(ORFS) print-$$(echo $(VIEWS_CORNER_$(1)) | tr a-z A-Z)_LIB_FILES | sed 's/^[^:]*: //')" \
	sta -no_init -exit flow/views_compare.tcl

views-compare: $(VIEWS_CORNERS:%=views-compare-%)

views-compare-%: $(VIEWS_FILES) flow/views_compare.tcl
	@mkdir -p $(VIEWS_COMPARE)
	VIEWS_MODEL=$(VIEWS)/$(VIEWS_NAME)_$*.lib VIEWS_HOLD_MODEL=$(VIEWS)/$(VIEWS_NAME)_$*_hold.lib \
		VIEWS_TABLE=$(VIEWS_COMPARE)/$*.txt $(call views_compare,$*) > $(VIEWS_COMPARE)/$*.log 2>&1; status=$$?; \
		grep -A1000 "^views compare at" $(VIEWS_COMPARE)/$*.log || tail $(VIEWS_COMPARE)/$*.log; \
		[ $$status = 0 ] && grep -q "^PASS views compare ($*)" $(VIEWS_COMPARE)/$*.log

# the slow corner's flat timing against the fast corner's models must fail, and so must the fast corner's setup
# model read in the place of its hold model, since its early figures are then the late ones
views-compare-fault: views-compare-corner-fault views-compare-hold-fault

views-compare-corner-fault: $(VIEWS_FILES) flow/views_compare.tcl
	@mkdir -p $(VIEWS_COMPARE)
	! VIEWS_MODEL=$(VIEWS)/$(VIEWS_NAME)_ff.lib VIEWS_HOLD_MODEL=$(VIEWS)/$(VIEWS_NAME)_ff_hold.lib \
		VIEWS_TABLE=$(VIEWS_COMPARE)/fault.txt $(call views_compare,ss) > $(VIEWS_COMPARE)/fault.log 2>&1
	grep "^FAIL views compare (ss): .* differ by more than" $(VIEWS_COMPARE)/fault.log

views-compare-hold-fault: $(VIEWS_FILES) flow/views_compare.tcl
	@mkdir -p $(VIEWS_COMPARE)
	! VIEWS_MODEL=$(VIEWS)/$(VIEWS_NAME)_ff.lib VIEWS_HOLD_MODEL=$(VIEWS)/$(VIEWS_NAME)_ff.lib \
		VIEWS_TABLE=$(VIEWS_COMPARE)/hold_fault.txt $(call views_compare,ff) > $(VIEWS_COMPARE)/hold_fault.log 2>&1
	grep "^FAIL views compare (ff): .* differ by more than .* early" $(VIEWS_COMPARE)/hold_fault.log

# layout picture for the README, from the final GDS, or from the database while there is no GDS
PICTURE = runs/layout.png
PICTURE_WIDTH = 1200
PICTURE_GDS = $(VIEWS_GDS)
PICTURE_ODB = $(VIEWS_ODB)
PICTURE_WORK = $(BUILD)/picture

picture:
	$(ORFS) NUM_CORES=1 LOG_DIR=$(PICTURE_WORK) PICTURE_WORK=$(PICTURE_WORK) PICTURE_GDS=$(PICTURE_GDS) \
		PICTURE_ODB=$(PICTURE_ODB) run RUN_SCRIPT=flow/picture_source.tcl RUN_LOG_NAME_STEM=picture_source
	klayout -zz -r flow/layout_picture.py -rd sources=$(PICTURE_WORK)/sources.txt -rd output=$(PICTURE) \
		-rd width=$(PICTURE_WIDTH)

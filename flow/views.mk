# included by the Makefile once BUILD, RESULTS and ORFS are set

VIEWS = $(BUILD)/views
VIEWS_NAME = levanzo_tkf
VIEWS_THREADS = 2
VIEWS_MODES = func capture shift

# inputs, which a dry run on an earlier stage can override (VIEWS_PARASITICS=placement VIEWS_CLOCKS=ideal)
VIEWS_ODB = $(RESULTS)/6_final.odb
VIEWS_GDS = $(RESULTS)/6_final.gds
VIEWS_PARASITICS = extract
VIEWS_CLOCKS = propagated

VIEWS_RUN = $(ORFS) NUM_CORES=$(VIEWS_THREADS) LOG_DIR=$(VIEWS)/logs VIEWS_DIR=$(VIEWS) VIEWS_ODB=$(VIEWS_ODB) \
	VIEWS_PARASITICS=$(VIEWS_PARASITICS) VIEWS_CLOCKS=$(VIEWS_CLOCKS) run

VIEWS_FILES = $(VIEWS)/$(VIEWS_NAME).gds $(VIEWS)/$(VIEWS_NAME).lef $(VIEWS)/$(VIEWS_NAME).v \
	$(VIEWS)/$(VIEWS_NAME).spef $(VIEWS)/$(VIEWS_NAME)_ss.lib $(VIEWS)/$(VIEWS_NAME)_ff.lib \
	$(VIEWS_MODES:%=$(VIEWS)/$(VIEWS_NAME)_%.sdc)

VIEWS_CONSTRAINTS = constraints/clocks.tcl constraints/interfaces.tcl

.PHONY: views picture

# every session loads the whole layout, so they run one after another
.NOTPARALLEL: views

views: $(VIEWS_FILES)

# the final database is written together with the GDS
$(VIEWS_ODB): $(VIEWS_GDS)

$(VIEWS)/$(VIEWS_NAME).gds: $(VIEWS_GDS)
	@mkdir -p $(@D)
	cp $< $@

$(VIEWS)/$(VIEWS_NAME).lef $(VIEWS)/$(VIEWS_NAME).v $(VIEWS)/$(VIEWS_NAME).spef &: $(VIEWS_ODB) flow/views_layout.tcl
	@mkdir -p $(@D)
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_layout.tcl RUN_LOG_NAME_STEM=views_layout

# Liberty, one corner a session
$(VIEWS)/$(VIEWS_NAME)_ss.lib: VIEWS_CORNER = slow
$(VIEWS)/$(VIEWS_NAME)_ff.lib: VIEWS_CORNER = fast
$(VIEWS)/$(VIEWS_NAME)_%.lib: $(VIEWS)/$(VIEWS_NAME).spef constraints/views.sdc $(VIEWS_CONSTRAINTS) flow/views_model.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_model.tcl RUN_LOG_NAME_STEM=views_model_$* VIEWS_CORNER=$(VIEWS_CORNER) \
		VIEWS_CORNER_NAME=$*

# constraints of each mode
$(VIEWS)/$(VIEWS_NAME)_%.sdc: $(VIEWS)/$(VIEWS_NAME).spef constraints/%.sdc $(VIEWS_CONSTRAINTS) flow/views_sdc.tcl
	$(VIEWS_RUN) RUN_SCRIPT=flow/views_sdc.tcl RUN_LOG_NAME_STEM=views_sdc_$* VIEWS_MODE=$*

# layout picture for the README, from the final GDS, or from the database while there is no GDS
PICTURE = runs/layout.png
PICTURE_WIDTH = 800
PICTURE_GDS = $(VIEWS_GDS)
PICTURE_ODB = $(VIEWS_ODB)
PICTURE_WORK = $(BUILD)/picture

picture:
	$(ORFS) NUM_CORES=1 LOG_DIR=$(PICTURE_WORK) PICTURE_WORK=$(PICTURE_WORK) PICTURE_GDS=$(PICTURE_GDS) \
		PICTURE_ODB=$(PICTURE_ODB) run RUN_SCRIPT=flow/picture_source.tcl RUN_LOG_NAME_STEM=picture_source
	klayout -zz -r flow/layout_picture.py -rd sources=$(PICTURE_WORK)/sources.txt -rd output=$(PICTURE) \
		-rd width=$(PICTURE_WIDTH)

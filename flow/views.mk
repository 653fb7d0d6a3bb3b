VIEWS_DB ?= build/arno_sda/6_final.odb
VIEWS_DIR ?= build/arno_sda/views
VIEWS_GDS ?= $(BUILD)/6_final.gds
VIEWS_CORNERS := SS TT FF
VIEWS_MODES := func shift
VIEWS_STAMP := $(VIEWS_DIR)/stamps
# the views are not a flow stage: their sessions run side by side at NUM_CORES threads each
VIEWS_RUN = VIEWS_DB=$(VIEWS_DB) BUILD_DIR=$(VIEWS_DIR) nice $(OPENROAD) -exit -no_init -threads $(NUM_CORES)

VIEWS_LAYOUT := $(addprefix $(VIEWS_DIR)/,arno_sda.lef arno_sda.v arno_sda_lvs.v $(VIEWS_CORNERS:%=spef/%.spef))
VIEWS_SDCS := $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_MODES:%=$(VIEWS_DIR)/sdc/%_$(corner).sdc))
VIEWS_LIBS := $(VIEWS_CORNERS:%=$(VIEWS_DIR)/lib/arno_sda_%.lib)

.PHONY: views
views: $(VIEWS_DIR)/arno_sda.gds $(VIEWS_LAYOUT) $(VIEWS_SDCS) $(VIEWS_LIBS)

# GDS
$(VIEWS_STAMP)/gds: $(VIEWS_GDS) FORCE
	$(call stamp,$(VIEWS_GDS),)

$(VIEWS_DIR)/arno_sda.gds: $(VIEWS_STAMP)/gds
	cp $(VIEWS_GDS) $@

# abstract, netlists and extraction
$(VIEWS_STAMP)/layout: $(VIEWS_DB) FORCE
	$(call stamp,$(VIEWS_DB) flow/kit.tcl flow/views.tcl $(PLATFORM_DIR)/rcx_patterns.rules $(PLATFORM_DIR)/setRC.tcl,)

$(VIEWS_LAYOUT) &: $(VIEWS_STAMP)/layout
	mkdir -p $(VIEWS_DIR)/logs
	STAGE=views $(VIEWS_RUN) flow/stage.tcl 2>&1 | tee $(VIEWS_DIR)/logs/views.log

# SDC of each mode with the port budgets as numbers, one session per mode and corner
$(VIEWS_STAMP)/sdc: FORCE
	$(call stamp,$(VIEWS_MODES:%=constraints/%.sdc) /opt/signoff/sdc.tcl flow/kit.tcl flow/views_sdc.tcl,)

$(VIEWS_SDCS): $(VIEWS_DIR)/sdc/%.sdc: $(VIEWS_STAMP)/sdc $(VIEWS_LAYOUT)
	STAGE=views_sdc VIEWS_MODE=$(word 1,$(subst _, ,$*)) VIEWS_CORNER=$(word 2,$(subst _, ,$*)) \
		$(VIEWS_RUN) flow/stage.tcl 2>&1 | tee $(VIEWS_DIR)/logs/views_sdc_$*.log

# timing model of func, one session per corner
$(VIEWS_STAMP)/model: FORCE
	$(call stamp,flow/kit.tcl flow/views_model.tcl,)

$(VIEWS_LIBS): $(VIEWS_DIR)/lib/arno_sda_%.lib: $(VIEWS_DIR)/sdc/func_%.sdc $(VIEWS_STAMP)/model
	STAGE=views_model VIEWS_CORNER=$* $(VIEWS_RUN) flow/stage.tcl 2>&1 | tee $(VIEWS_DIR)/logs/views_model_$*.log

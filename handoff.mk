# HAND-OFF VIEWS
# What the chip team receives, written from the final databases into
# build/views, with logs and run-time files in build/handoff. Every step is
# redone when the checksums of its inputs change. VIEWS_FROM_FLOW=0 takes
# the final files as they stand, without bringing the flow up to date.
VIEWS_DIR = build/views$(SUFFIX)
HANDOFF_DIR = build/handoff$(SUFFIX)
VIEWS_FROM_FLOW ?= 1
VIEWS_CORNERS = slow typical fast
VIEWS_MODES = func shift capture
VIEWS_TEST_MODES = shift capture
STA ?= sta -no_init -exit
PYTHON_EXE ?= python3

from_flow = $(if $(filter 1,$(VIEWS_FROM_FLOW)),$(1))
TRACKER_LIBS = $(foreach corner,$(VIEWS_CORNERS),build/$(T)/tracker_$(corner).lib)

level_views = $(VIEWS_DIR)/$(1).lef $(VIEWS_DIR)/$(1).v $(VIEWS_DIR)/$(1)_physical.v \
  $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(1)_$(corner).lib $(VIEWS_DIR)/$(1)_$(corner).spef) \
  $(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(1)_$(mode).sdc)
TEST_VIEWS = $(foreach mode,$(VIEWS_TEST_MODES),$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(C)_$(mode)_$(corner).lib))
VIEWS_FILES = $(VIEWS_DIR)/$(C).gds $(VIEWS_DIR)/$(C)_bumps.txt $(VIEWS_DIR)/$(C)_bump_feeds.txt \
  $(call level_views,$(T)) $(call level_views,$(C)) $(TEST_VIEWS)

.PHONY: views views-check views-check-cases

views: $(VIEWS_DIR)/md5sums.txt

$(VIEWS_DIR)/md5sums.txt: $(HANDOFF_DIR)/copy.done $(VIEWS_DIR)/$(C).lef $(VIEWS_DIR)/$(T).v $(VIEWS_DIR)/$(C).v \
  $(foreach mode,$(VIEWS_TEST_MODES),$(HANDOFF_DIR)/chest_model_$(mode).done)
	cd $(VIEWS_DIR) && md5sum $(notdir $(VIEWS_FILES)) > md5sums.txt

# COPIES
# The partition's abstract and timing views are the ones that the top was
# built and signed off against. ASAP7 has one set of extraction rules, so
# every corner's SPEF is the final extraction.
COPY_SOURCES = build/$(C)/final.gds build/$(C)/bump_array.txt build/$(C)/bumps.txt build/$(T)/tracker.lef $(TRACKER_LIBS) \
  $(foreach level,$(T) $(C),build/$(level)/final.v build/$(level)/final.spef)

$(HANDOFF_DIR)/copy.stamp: $(call from_flow,build/$(C)/final.gds build/$(T)/tracker.lef) FORCE
	$(call stamp,$(COPY_SOURCES),copy)
$(HANDOFF_DIR)/copy.done: $(HANDOFF_DIR)/copy.stamp
	mkdir -p $(VIEWS_DIR)
	cp build/$(C)/final.gds $(VIEWS_DIR)/$(C).gds
	cp build/$(C)/bump_array.txt $(VIEWS_DIR)/$(C)_bumps.txt
	cp build/$(C)/bumps.txt $(VIEWS_DIR)/$(C)_bump_feeds.txt
	cp build/$(T)/tracker.lef $(VIEWS_DIR)/$(T).lef
	$(foreach corner,$(VIEWS_CORNERS),cp build/$(T)/tracker_$(corner).lib $(VIEWS_DIR)/$(T)_$(corner).lib;)
	$(foreach level,$(T) $(C),cp build/$(level)/final.v $(VIEWS_DIR)/$(level)_physical.v;)
	$(foreach level,$(T) $(C),$(foreach corner,$(VIEWS_CORNERS),\
	  cp build/$(level)/final.spef $(VIEWS_DIR)/$(level)_$(corner).spef;))
	touch $@

# TOP MODEL
# The top's abstract and timing views are written from its flow constraints
# without driving cells, one session a corner, as the partition's are.
$(HANDOFF_DIR)/chest_model.sdc: handoff.mk
	@mkdir -p $(@D)
	printf 'set sdc_mode flow\nset sdc_drivers 0\nsource constraints/chest_common.sdc\n' > $@

$(HANDOFF_DIR)/chest_model.stamp: $(call from_flow,build/$(C)/final.def build/$(T)/tracker.lef) \
  $(HANDOFF_DIR)/chest_model.sdc FORCE
	$(call stamp,build/$(C)/final.def build/$(C)/final.spef $(TRACKER_LIBS) $(HANDOFF_DIR)/chest_model.sdc \
	  flow/handoff_model.tcl $(FLOW_COMMON) constraints/chest_common.sdc,$(PNR))
$(VIEWS_DIR)/$(C).lef: $(HANDOFF_DIR)/chest_model.stamp
	@mkdir -p $(@D)
	for corner in $(VIEWS_CORNERS); do \
	  LEVEL=$(C) CORNER=$$corner MODEL_SDC=$(HANDOFF_DIR)/chest_model.sdc VIEWS_DIR=$(VIEWS_DIR) \
	    $(PNR) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_chest_$$corner.log 2>&1 || exit 1; \
	done
$(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(C)_$(corner).lib): $(VIEWS_DIR)/$(C).lef ;

# TEST MODE MODELS
# In shift and capture the five scan clocks are clocks of the top, and each
# scan port is timed against the clock of its chain, so each test mode gets
# views of its own, written as the func views are.
TEST_MODEL_SDCS = $(foreach mode,$(VIEWS_TEST_MODES),$(HANDOFF_DIR)/chest_model_$(mode).sdc)
TEST_MODEL_STAMPS = $(TEST_MODEL_SDCS:.sdc=.stamp)
TEST_MODEL_DONE = $(TEST_MODEL_SDCS:.sdc=.done)

$(TEST_MODEL_SDCS): $(HANDOFF_DIR)/chest_model_%.sdc: handoff.mk
	@mkdir -p $(@D)
	printf 'set sdc_mode $*\nset sdc_drivers 0\nsource constraints/chest_common.sdc\n' > $@

$(TEST_MODEL_STAMPS): $(HANDOFF_DIR)/chest_model_%.stamp: $(call from_flow,build/$(C)/final.def build/$(T)/tracker.lef) \
  $(HANDOFF_DIR)/chest_model_%.sdc FORCE
	$(call stamp,build/$(C)/final.def build/$(C)/final.spef $(TRACKER_LIBS) $(HANDOFF_DIR)/chest_model_$*.sdc \
	  flow/handoff_model.tcl $(FLOW_COMMON) constraints/chest_common.sdc,$(PNR))
$(TEST_MODEL_DONE): $(HANDOFF_DIR)/chest_model_%.done: $(HANDOFF_DIR)/chest_model_%.stamp
	@mkdir -p $(VIEWS_DIR)
	for corner in $(VIEWS_CORNERS); do \
	  LEVEL=$(C) CORNER=$$corner MODE=$* MODEL_SDC=$(HANDOFF_DIR)/chest_model_$*.sdc VIEWS_DIR=$(VIEWS_DIR) \
	    $(PNR) flow/handoff_model.tcl > $(HANDOFF_DIR)/model_chest_$*_$$corner.log 2>&1 || exit 1; \
	done
	touch $@
$(foreach mode,$(VIEWS_TEST_MODES),$(eval $(foreach corner,$(VIEWS_CORNERS),$(VIEWS_DIR)/$(C)_$(mode)_$(corner).lib): \
  $(HANDOFF_DIR)/chest_model_$(mode).done ;))

# CONSTRAINTS AND NETLISTS
# Each mode's constraints are written as read on the final layout, port
# budgets resolved, so that they read without the budget procedures that
# they source.
# The netlist without physical cells comes from the same session.
$(HANDOFF_DIR)/$(T)_sdc.stamp: $(call from_flow,build/$(T)/final.def) FORCE
	$(call stamp,build/$(T)/final.def build/$(T)/final.spef flow/handoff_sdc.tcl $(FLOW_COMMON) \
	  constraints/tracker_common.sdc $(foreach mode,$(VIEWS_MODES),constraints/tracker_$(mode).sdc),$(PNR))
$(HANDOFF_DIR)/$(C)_sdc.stamp: $(call from_flow,build/$(C)/final.def build/$(T)/tracker.lef) FORCE
	$(call stamp,build/$(C)/final.def build/$(C)/final.spef $(TRACKER_LIBS) flow/handoff_sdc.tcl \
	  $(FLOW_COMMON) constraints/chest_common.sdc $(foreach mode,$(VIEWS_MODES),constraints/chest_$(mode).sdc),$(PNR))
$(VIEWS_DIR)/$(T).v $(VIEWS_DIR)/$(C).v: $(VIEWS_DIR)/%.v: $(HANDOFF_DIR)/%_sdc.stamp
	@mkdir -p $(@D)
	LEVEL=$* VIEWS_DIR=$(VIEWS_DIR) $(PNR) flow/handoff_sdc.tcl > $(HANDOFF_DIR)/sdc_$*.log 2>&1
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(T)_$(mode).sdc): $(VIEWS_DIR)/$(T).v ;
$(foreach mode,$(VIEWS_MODES),$(VIEWS_DIR)/$(C)_$(mode).sdc): $(VIEWS_DIR)/$(C).v ;

# READ-BACK CHECK
# Reads every view as a receiving flow would, and fails on a file that is
# missing, empty or read with a warning. Each case spoils one view and must
# make the check fail with its own message.
views-check:
	$(PYTHON_EXE) scripts/handoff_check.py --views $(VIEWS_DIR) --work $(HANDOFF_DIR)/check \
	  --layout-tool "$(OPENROAD)" --sta "$(STA)"

views-check-cases:
	$(PYTHON_EXE) scripts/handoff_check.py --views $(VIEWS_DIR) --work $(HANDOFF_DIR)/cases \
	  --layout-tool "$(OPENROAD)" --sta "$(STA)" --cases tests/cases/views_cases.txt

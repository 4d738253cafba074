# POWER BREAKDOWN
# Where the power of a signed-off build goes. POWER_BUILD names the build
# folder, and the tables are written under it unless POWER_DIR is given. A
# timing session per level, run and corner gives the power of every
# instance, and the multiplier run is an RTL run of the workload with a
# bound monitor.
POWER_BUILD ?= build
POWER_DIR ?= $(POWER_BUILD)/power_breakdown
POWER_SESSIONS = $(foreach level,tracker chest,$(foreach session,idle_typical workload_fast workload_typical,\
  $(POWER_DIR)/$(level)_$(session).tsv))
power_words = $(subst _, ,$(1))
power_activity = $(POWER_BUILD)/own/final/activity/$(2)/$(if $(filter tracker,$(1)),u_tracker0.saif chest_tb/dut/u_tracker0,chest.saif chest_tb/dut)

.PHONY: power-breakdown
power-breakdown: $(POWER_SESSIONS)
	$(PYTHON) scripts/power_breakdown.py $(POWER_BUILD) --out $(POWER_DIR) --simulator "$(OWN_SIM_RTL)" \
	  --cells $(POWER_BUILD)/own/cells/asap7_cells.v

$(POWER_DIR)/%.tsv: scripts/power_instances.tcl
	@mkdir -p $(@D)
	LEVEL=$(word 1,$(call power_words,$*)) CORNER=$(word 3,$(call power_words,$*)) BUILD=$(POWER_BUILD) \
	  ACTIVITY="$(call power_activity,$(word 1,$(call power_words,$*)),$(word 2,$(call power_words,$*)))" \
	  OUT=$@.part $(OPENROAD) scripts/power_instances.tcl > $(POWER_DIR)/$*.log 2>&1
	mv $@.part $@

# OWN SIGN-OFF CHECKS
# Checks that the sign-off command does not make. Each prints its figure
# against its limit and fails on a miss or when it cannot run. Inputs are the
# final layouts and netlists, and OWN_STAGE=place takes the placed ones.
include tools/sim.mk

OPENROAD ?= openroad -no_init -exit
PYTHON ?= python3
OWN_STAGE ?= final
OWN_CORNER ?= slow
OWN = build/own$(SUFFIX)/$(OWN_STAGE)

TRACKER_DEF ?= build/$(T)/$(OWN_STAGE).def
CHEST_DEF ?= build/$(C)/$(OWN_STAGE).def
TRACKER_NETLIST ?= build/$(T)/$(OWN_STAGE).v
CHEST_NETLIST ?= build/$(C)/$(OWN_STAGE).v
TRACKER_SPEF ?= $(wildcard build/$(T)/$(OWN_STAGE).spef)
CHEST_SPEF ?= $(wildcard build/$(C)/$(OWN_STAGE).spef)
TRACKER_CHAINS ?= build/$(T)/scan_chains.txt
CHEST_CHAINS ?= build/$(C)/scan_chains.txt
CHEST_BUMPS ?= build/$(C)/bumps.txt
OWN_CELLS = build/own/cells/asap7_cells.v
MACRO_MODELS = $(foreach sram,$(SRAMS),--macro-model tb/models/$(sram).sv)

LEVEL_INPUTS = --tracker-def $(TRACKER_DEF) --chest-def $(CHEST_DEF) \
  --tracker-spef "$(TRACKER_SPEF)" --chest-spef "$(CHEST_SPEF)" --corner $(OWN_CORNER)

.PHONY: own-checks own-bump-sources own-scan-shift own-xprop own-power-ratio own-shift-ir own-ir-sum own-summary \
        own-activity own-activity-workload own-activity-idle own-activity-shift own-shift-cases power-views
.NOTPARALLEL: own-checks

own-checks: own-summary own-bump-sources own-xprop own-scan-shift own-power-ratio own-ir-sum own-shift-ir

# BUMP FEED POINTS
# The top's sign-off configuration must hold the feed points that its
# floorplan wrote.
BUMP_SOURCES_CONFIG ?= signoff/$(C).toml
own-bump-sources:
	@mkdir -p $(OWN)
	cp $(BUMP_SOURCES_CONFIG) $(OWN)/bump_sources.toml
	$(PYTHON) scripts/bump_sources.py $(CHEST_BUMPS) $(OWN)/bump_sources.toml
	@if cmp -s $(OWN)/bump_sources.toml $(BUMP_SOURCES_CONFIG); then \
	  echo "PASS bump_sources: $(BUMP_SOURCES_CONFIG) holds the feed points of $(CHEST_BUMPS)"; \
	else echo "FAIL bump_sources: $(BUMP_SOURCES_CONFIG) differs from the feed points of $(CHEST_BUMPS)"; exit 1; fi

# CELL MODELS
$(OWN_CELLS): scripts/cell_models.py
	$(PYTHON) scripts/cell_models.py $@

# SCAN SHIFT
own-scan-shift: $(OWN_CELLS)
	$(PYTHON) scripts/scan_shift.py --level tracker --simulator "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) \
	  --tracker-netlist $(TRACKER_NETLIST) --tracker-chains $(TRACKER_CHAINS) \
	  $(MACRO_MODELS) --work $(OWN)/scan
	$(PYTHON) scripts/scan_shift.py --level chest --simulator "$(OWN_SIM_NETLIST)" --cells $(OWN_CELLS) \
	  --tracker-netlist $(TRACKER_NETLIST) --tracker-chains $(TRACKER_CHAINS) \
	  --chest-netlist $(CHEST_NETLIST) --chest-chains $(CHEST_CHAINS) \
	  $(MACRO_MODELS) --work $(OWN)/scan

# X PROPAGATION
own-xprop: $(OWN_CELLS)
	$(PYTHON) scripts/xprop.py --simulator "$(OWN_SIM_RTL)" --design $(CHEST_DESIGN) --cells $(OWN_CELLS) \
	  --work build/own$(SUFFIX)/xprop

# ACTIVITY
# One gate-level run of the bench for each of the workload and idle runs,
# shared by the power and drop checks. A run is skipped while the checksums
# of its inputs stay the same, and the netlists are not made from here.
own-activity-workload own-activity-idle: own-activity-%: $(OWN_CELLS)
	$(PYTHON) scripts/activity.py --run "+test=$*" --design $(CHEST_DESIGN) --rtl-simulator "$(OWN_SIM_RTL)" \
	  --gate-simulator "$(OWN_SIM_ACTIVITY)" --cells $(OWN_CELLS) \
	  --tracker-netlist $(TRACKER_NETLIST) --chest-netlist $(CHEST_NETLIST) --work $(OWN)/activity/$*

# Gate-level shift runs of the whole block with the routed delays, one for
# each fill, with the toggles of every net counted in each 2 ns window of
# the shift period.
own-activity-shift: $(OWN_CELLS)
	$(PYTHON) scripts/shift_activity.py --simulator "$(OWN_SIM_SHIFT)" --sdf-option "$(OWN_SIM_DELAYS)" \
	  --tool "$(OPENROAD)" $(LEVEL_INPUTS) --cells $(OWN_CELLS) --tracker-netlist $(TRACKER_NETLIST) --chest-netlist $(CHEST_NETLIST) \
	  --tracker-chains $(TRACKER_CHAINS) --chest-chains $(CHEST_CHAINS) \
	  $(MACRO_MODELS) --work $(OWN)/shift_activity

own-activity: own-activity-workload own-activity-idle own-activity-shift

# The window check on small dumps, of which the first must pass and the
# others must fail, and the drop session on a view that ends early.
own-shift-cases:
	$(PYTHON) scripts/shift_activity.py --check-vcd tests/cases/shift_good.vcd --from-ps 1000 --record 1
	! $(PYTHON) scripts/shift_activity.py --check-vcd tests/cases/shift_quiet_window.vcd --from-ps 1000 --record 1
	! $(PYTHON) scripts/shift_activity.py --check-vcd tests/cases/shift_truncated.vcd --from-ps 1000 --record 1
	mkdir -p $(OWN)/shift_cases
	! LEVEL=$(T) DEF=$(TRACKER_DEF) SPEF="$(TRACKER_SPEF)" CORNER=$(OWN_CORNER) SDC=constraints/tracker_shift.sdc \
	  VIEWS="truncated tests/cases/view_truncated.txt" BLOCKS= OUT_DIR=$(OWN)/shift_cases \
	  $(OPENROAD) scripts/view_drop.tcl > $(OWN)/shift_cases/view.log 2>&1
	grep -q "2 instances of 3 (truncated)" $(OWN)/shift_cases/view.log

# POWER VIEWS
# Instance power of every level in each shift window, at full load and at
# idle. The drop checks read these files and nothing else.
POWER_VIEWS = $(OWN)/views

power-views: own-activity
	$(PYTHON) scripts/power_views.py --tool "$(OPENROAD)" $(LEVEL_INPUTS) --shift $(OWN)/shift_activity \
	  --workload $(OWN)/activity/workload --idle $(OWN)/activity/idle --work $(OWN)/power_views --views $(POWER_VIEWS)

# POWER
own-power-ratio: own-activity-workload own-activity-idle
	$(PYTHON) scripts/power_ratio.py --tool "$(OPENROAD)" $(LEVEL_INPUTS) \
	  --workload $(OWN)/activity/workload --idle $(OWN)/activity/idle --work $(OWN)/power_ratio

# DROP
own-ir-sum: power-views
	$(PYTHON) scripts/ir_sum.py --tool "$(OPENROAD)" $(LEVEL_INPUTS) --bumps $(CHEST_BUMPS) \
	  --views $(POWER_VIEWS) --work $(OWN)/ir_sum

own-shift-ir: power-views own-shift-cases
	$(PYTHON) scripts/shift_ir.py --tool "$(OPENROAD)" $(LEVEL_INPUTS) --bumps $(CHEST_BUMPS) \
	  --views $(POWER_VIEWS) --work $(OWN)/shift_ir

# SUMMARY
own-summary:
	$(PYTHON) scripts/summary.py --tracker-def $(TRACKER_DEF) --chest-def $(CHEST_DEF) --tracker-lef build/$(T)/tracker.lef \
	  --tracker-chains $(TRACKER_CHAINS) --chest-chains $(CHEST_CHAINS)

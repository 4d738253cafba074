# OWN TIMING
# Every mode and corner is timed flat in a session of its own. Each target
# prints one table, and fails on a miss or on a session that did not finish.
TIMING_TOOL ?= $(PNR)
TIMING_DIR ?= build/own_timing$(SUFFIX)

TIMING_TRACKER_DEF ?= build/$(T)/final.def
TIMING_CHEST_DEF ?= build/$(C)/final.def
TIMING_TRACKER_NETLIST ?= build/$(T)/final.v
TIMING_CHEST_NETLIST ?= build/$(C)/final.v
TIMING_TRACKER_SPEF ?= build/$(T)/final.spef
TIMING_CHEST_SPEF ?= build/$(C)/final.spef
TIMING_TRACKER_SIGNOFF ?= $(wildcard build/signoff/$(T) build/signoff/$(T).*)
TIMING_CHEST_SIGNOFF ?= $(wildcard build/signoff/$(C) build/signoff/$(C).*)
TIMING_SDC ?= constraints/chest_%.sdc
TIMING_MODES ?= func shift capture

FLAT_CORNERS ?= SS FF
FLAT_SLACK_MIN ?= 0                     # ps

SHIFT_SDC ?= $(subst %,shift,$(TIMING_SDC))
SHIFT_CORNERS ?= SS FF
SHIFT_CLOCKS ?= scan_clk_top scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3
SHIFT_SEPARATION_MIN ?= 1600            # ps
SHIFT_OCV ?= 0.05

SLEW_LEVELS ?= $(T) $(C)
SLEW_CORNERS ?= SS TT FF
SLEW_TRACKER_SDC ?= constraints/tracker_%.sdc
SLEW_CHEST_SDC ?= $(TIMING_SDC)

.PHONY: own-timing flat-timing shift-separation clock-slew scan-enable scan-enable-cases

# PARASITICS
# A sign-off run's own extraction of a corner is taken where that run's
# layout is exactly the level's final one, and the router's otherwise.
timing_spef = $(or $(firstword $(foreach run,$(TIMING_$(1)_SIGNOFF),$(if $(shell \
  test -f $(run)/parasitics/$(2).spef && cmp -s $(run)/layout/final.def $(TIMING_$(1)_DEF) && echo same),\
  $(run)/parasitics/$(2).spef))),$(TIMING_$(1)_SPEF))

# SESSIONS
# timing_session SCRIPT,MODE,CORNER,SDC,SETTINGS runs one session and shows
# its verdict lines. A failure is kept in the shell's status for the end.
timing_session = echo "$(subst _,-,$(1)): $(2) $(3)"; \
  LEVEL=$(C) MODE=$(2) CORNER=$(3) SDC=$(4) OUT_DIR=$(TIMING_DIR)/$(1) $(5) \
  TRACKER_NETLIST=$(TIMING_TRACKER_NETLIST) CHEST_NETLIST=$(TIMING_CHEST_NETLIST) \
  TRACKER_SPEF=$(call timing_spef,TRACKER,$(3)) CHEST_SPEF=$(call timing_spef,CHEST,$(3)) \
  $(TIMING_TOOL) scripts/$(1).tcl > $(TIMING_DIR)/$(1)/$(2)_$(3).log 2>&1 || status=1; \
  grep -h -e '^$(subst _,-,$(1)): [^ ]' -e '^parasitics:' -e '^Error' $(TIMING_DIR)/$(1)/$(2)_$(3).log;

timing_sessions = $(foreach mode,$(1),$(foreach corner,$(2),$(mode)_$(corner)))

# FLAT TIMING
flat-timing:
	@rm -rf $(TIMING_DIR)/flat_timing && mkdir -p $(TIMING_DIR)/flat_timing
	@status=0; \
	$(foreach mode,$(TIMING_MODES),$(foreach corner,$(FLAT_CORNERS),\
	  $(call timing_session,flat_timing,$(mode),$(corner),$(subst %,$(mode),$(TIMING_SDC)),\
	  SLACK_MIN=$(strip $(FLAT_SLACK_MIN))))) \
	OUT_DIR=$(TIMING_DIR)/flat_timing SLACK_MIN=$(strip $(FLAT_SLACK_MIN)) \
	  SESSIONS="$(call timing_sessions,$(TIMING_MODES),$(FLAT_CORNERS))" tclsh scripts/flat_timing.tcl || status=1; \
	exit $$status

# SHIFT SEPARATION
shift-separation:
	@rm -rf $(TIMING_DIR)/shift_separation && mkdir -p $(TIMING_DIR)/shift_separation
	@status=0; \
	$(foreach corner,$(SHIFT_CORNERS),\
	  $(call timing_session,shift_separation,shift,$(corner),$(SHIFT_SDC),\
	  SEPARATION_MIN=$(strip $(SHIFT_SEPARATION_MIN)) OCV=$(SHIFT_OCV) SHIFT_CLOCKS="$(SHIFT_CLOCKS)")) \
	OUT_DIR=$(TIMING_DIR)/shift_separation SEPARATION_MIN=$(strip $(SHIFT_SEPARATION_MIN)) \
	  SESSIONS="$(call timing_sessions,shift,$(SHIFT_CORNERS))" tclsh scripts/shift_separation.tcl || status=1; \
	exit $$status

# CLOCK SLEW
# The partition is timed alone and the top flat with its partitions, each
# with its own constraints, whose clock-path limit the script reads.
upper = $(shell echo $(1) | tr a-z A-Z)
clock_slew_session = echo "clock-slew: $(1) $(2) $(3)"; \
  LEVEL=$(1) MODE=$(2) CORNER=$(3) SDC=$(subst %,$(2),$(SLEW_$(call upper,$(call design_of,$(1)))_SDC)) \
  OUT_DIR=$(TIMING_DIR)/clock_slew \
  TRACKER_NETLIST=$(TIMING_TRACKER_NETLIST) CHEST_NETLIST=$(TIMING_CHEST_NETLIST) \
  TRACKER_SPEF=$(call timing_spef,TRACKER,$(3)) CHEST_SPEF=$(call timing_spef,CHEST,$(3)) \
  $(TIMING_TOOL) scripts/clock_slew.tcl > $(TIMING_DIR)/clock_slew/$(1)_$(2)_$(3).log 2>&1 || status=1; \
  grep -h -e '^clock-slew: [^ ]' -e '^clock-slew:   over' -e '^parasitics:' -e '^Error' \
    $(TIMING_DIR)/clock_slew/$(1)_$(2)_$(3).log;

clock-slew:
	@rm -rf $(TIMING_DIR)/clock_slew && mkdir -p $(TIMING_DIR)/clock_slew
	@status=0; \
	$(foreach level,$(SLEW_LEVELS),$(foreach mode,$(TIMING_MODES),$(foreach corner,$(SLEW_CORNERS),\
	  $(call clock_slew_session,$(level),$(mode),$(corner))))) \
	OUT_DIR=$(TIMING_DIR)/clock_slew \
	  SESSIONS="$(foreach level,$(SLEW_LEVELS),$(addprefix $(level)_,$(call timing_sessions,$(TIMING_MODES),$(SLEW_CORNERS))))" \
	  tclsh scripts/clock_slew.tcl || status=1; \
	exit $$status

# SCAN ENABLE
# Each level in capture mode: every select, test enable and SRAM enable has
# a timed path from scan_en, and its arrival window is printed.
SCAN_ENABLE_CORNERS ?= SS FF
scan_enable_session = LEVEL=$(1) CORNER=$(2) $(3) $(TIMING_TOOL) scripts/scan_enable.tcl \
  > $(TIMING_DIR)/scan_enable/$(1)_$(2).log 2>&1 || status=1; \
  grep -h -e '^scan-enable: ' -e '^Error' $(TIMING_DIR)/scan_enable/$(1)_$(2).log;

scan-enable:
	@rm -rf $(TIMING_DIR)/scan_enable && mkdir -p $(TIMING_DIR)/scan_enable
	@status=0; \
	$(foreach level,$(T) $(C),$(foreach corner,$(SCAN_ENABLE_CORNERS),\
	  $(call scan_enable_session,$(level),$(corner)))) \
	echo "scan-enable: $$([ $$status = 0 ] && echo PASS || echo FAIL)"; exit $$status

# A capture mode that holds scan_en constant must fail.
scan-enable-cases:
	@rm -rf $(TIMING_DIR)/scan_enable && mkdir -p $(TIMING_DIR)/scan_enable
	@status=0; $(call scan_enable_session,$(C),SS,CAPTURE_SDC=tests/cases/capture_scan_en_constant.sdc) \
	if [ $$status = 0 ]; then echo "scan-enable-cases: FAIL, the constant scan_en passed"; exit 1; fi; \
	echo "scan-enable-cases: PASS, the constant scan_en failed"

# ALL FOUR
# Each runs even after another has failed, and the target fails at the end.
own-timing:
	@status=0; for target in flat-timing shift-separation clock-slew scan-enable; do \
	  $(MAKE) --no-print-directory -f $(firstword $(MAKEFILE_LIST)) $$target || status=1; \
	done; exit $$status

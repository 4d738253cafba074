include tools/tools.mk

OPENROAD ?= openroad -no_init -exit

# BUILDS
# LANES=2 builds the 32-carrier levels tracker and chest, LANES=1 the
# 16-carrier levels tracker16 and chest16, from the same sources. T and C
# name the levels of the build, and a level's module is its name without
# the suffix.
LANES ?= 2
export LANES
SUFFIX := $(if $(filter 1,$(LANES)),16,)
T := tracker$(SUFFIX)
C := chest$(SUFFIX)
DEFINES := $(if $(SUFFIX),CHEST_LANES=1,)
SRAMS := $(if $(SUFFIX),fakeram7_128x64,fakeram_256x64 fakeram_256x128)
design_of = $(patsubst %16,%,$(1))

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TRACKER_DESIGN := designs/$(T).json
CHEST_DESIGN := $(if $(SUFFIX),designs/$(C).json,design.json)
TRACKER_RTL ?= $(call rtl_files,$(TRACKER_DESIGN))
CHEST_RTL ?= $(call rtl_files,$(CHEST_DESIGN))

FLOW_COMMON = flow/setup.tcl flow/tracker.tcl flow/chest.tcl flow/spares.tcl tools/pnr_hooks.tcl
TRACKER_SDC = constraints/tracker_common.sdc constraints/tracker_flow.sdc
CHEST_SDC = constraints/chest_common.sdc constraints/chest_flow.sdc
MODE_SDC = constraints/$(1)_common.sdc $(foreach mode,func shift capture flow,constraints/$(1)_$(mode).sdc)

.PHONY: all synth-tracker synth-chest floorplan-tracker floorplan-chest place-tracker place-chest \
        cts-tracker cts-chest route-tracker route-chest finish-tracker finish-chest eco-tracker eco-chest \
        gds-tracker gds-chest \
        views-tracker picture-tracker picture-chest check-tracker check-chest FORCE
all: gds-chest

# STAMPS
# A stamp holds the checksums of a stage's inputs, its command and the tool
# versions, and is rewritten only when these change, so a stage is redone
# when its inputs' content changes and never for a date alone.
define stamp
	@mkdir -p $(@D)
	@{ md5sum $(1); echo '$(2)'; echo '$(TOOL_VERSIONS)'; } > $@.new
	@if cmp -s $@.new $@; then rm $@.new; else mv $@.new $@; fi
endef

# SYNTHESIS
build/$(T)/synth.stamp: FORCE
	$(call stamp,$(TRACKER_RTL) tools/synth.tcl $(TRACKER_SDC),$(SYNTH) $(DEFINES))
build/$(T)/synth.v: build/$(T)/synth.stamp
	SYNTH_DEFINES="$(DEFINES)" $(SYNTH) $(T) build/$(T) $(TRACKER_RTL) > build/$(T)/synth.log 2>&1

build/$(C)/synth.stamp: FORCE
	$(call stamp,$(CHEST_RTL) tools/synth.tcl $(CHEST_SDC),$(SYNTH) $(DEFINES))
build/$(C)/synth.v: build/$(C)/synth.stamp
	SYNTH_DEFINES="$(DEFINES)" $(SYNTH) $(C) build/$(C) $(CHEST_RTL) > build/$(C)/synth.log 2>&1

synth-tracker: build/$(T)/synth.v
synth-chest: build/$(C)/synth.v

# UNIT AREAS
build/$(T)/units.stamp: build/$(T)/synth.v FORCE
	$(call stamp,build/$(T)/synth.v flow/units.tcl $(FLOW_COMMON),$(PNR))
build/$(C)/units.stamp: build/$(C)/synth.v build/$(T)/synth.v FORCE
	$(call stamp,build/$(C)/synth.v build/$(T)/synth.v flow/units.tcl $(FLOW_COMMON),$(PNR))
build/%/units.txt: build/%/units.stamp
	LEVEL=$* $(PNR) flow/units.tcl > build/$*/units.log 2>&1

# FLOORPLAN
# Both floorplans take their sizes from the synthesized areas of both levels.
FLOORPLAN_FLOW = $(FLOW_COMMON) flow/plan.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

build/$(T)/floorplan.stamp: build/$(T)/units.txt build/$(C)/units.txt FORCE
	$(call stamp,build/$(T)/synth.v build/$(T)/units.txt build/$(C)/units.txt \
	  $(FLOORPLAN_FLOW) $(TRACKER_SDC),$(PNR))
build/$(T)/floorplan.def: build/$(T)/floorplan.stamp
	LEVEL=$(T) $(PNR) flow/floorplan.tcl > build/$(T)/floorplan.log 2>&1

build/$(C)/floorplan.stamp: build/$(T)/units.txt build/$(C)/units.txt build/$(T)/tracker.lef FORCE
	$(call stamp,build/$(C)/synth.v build/$(T)/units.txt build/$(C)/units.txt \
	  build/$(T)/tracker.lef build/$(T)/tracker_slow.lib $(FLOORPLAN_FLOW) $(CHEST_SDC),$(PNR))
build/$(C)/floorplan.def: build/$(C)/floorplan.stamp
	LEVEL=$(C) $(PNR) flow/floorplan.tcl > build/$(C)/floorplan.log 2>&1

floorplan-tracker: build/$(T)/floorplan.def
floorplan-chest: build/$(C)/floorplan.def

# PLACEMENT
PLACE_FLOW = $(FLOW_COMMON) flow/place.tcl flow/clock_cells.tcl flow/scan_stitch.tcl

build/%/place.stamp: build/%/floorplan.def FORCE
	$(call stamp,build/$*/floorplan.def $(PLACE_FLOW) $(call MODE_SDC,$(call design_of,$*)),$(PNR))
build/%/place.def: build/%/place.stamp
	LEVEL=$* $(PNR) flow/place.tcl > build/$*/place.log 2>&1

place-tracker: build/$(T)/place.def
place-chest: build/$(C)/place.def

# CLOCK TREE
# The tree is built on the functional clocks of the flow constraints, and
# repaired in a session of its own in every sign-off mode.
build/%/cts.stamp: build/%/place.def FORCE
	$(call stamp,build/$*/place.def $(FLOW_COMMON) flow/cts.tcl flow/cts_repair.tcl flow/clock_cells.tcl \
	  constraints/$(call design_of,$*)_flow.sdc $(call MODE_SDC,$(call design_of,$*)),$(PNR))
build/%/cts.def: build/%/cts.stamp
	LEVEL=$* $(PNR) flow/cts.tcl > build/$*/cts.log 2>&1
	LEVEL=$* $(PNR) flow/cts_repair.tcl > build/$*/cts_repair.log 2>&1

cts-tracker: build/$(T)/cts.def
cts-chest: build/$(C)/cts.def

# ROUTING
build/%/route.stamp: build/%/cts.def FORCE
	$(call stamp,build/$*/cts.def $(FLOW_COMMON) flow/route.tcl $(call MODE_SDC,$(call design_of,$*)),$(PNR))
build/%/route.def: build/%/route.stamp
	LEVEL=$* $(PNR) flow/route.tcl > build/$*/route.log 2>&1

route-tracker: build/$(T)/route.def
route-chest: build/$(C)/route.def

# FILL
build/%/finish.stamp: build/%/route.def FORCE
	$(call stamp,build/$*/route.def $(FLOW_COMMON) flow/finish.tcl constraints/$(call design_of,$*)_common.sdc \
	  constraints/$(call design_of,$*)_flow.sdc,$(PNR))
build/%/fill.def: build/%/finish.stamp
	LEVEL=$* $(PNR) flow/finish.tcl > build/$*/finish.log 2>&1

finish-tracker: build/$(T)/fill.def
finish-chest: build/$(C)/fill.def

# ECO AND FINAL DATABASE
# The last setup, hold and limit violations on extracted wires, in every
# sign-off mode, are repaired in the routed layout. With none left, the
# filled layout is final as it is.
build/%/eco.stamp: build/%/fill.def FORCE
	$(call stamp,build/$*/fill.def $(FLOW_COMMON) flow/eco.tcl flow/recover.tcl scripts/slew_scan.tcl \
	  constraints/$(call design_of,$*)_common.sdc \
	  $(foreach mode,func shift capture,constraints/$(call design_of,$*)_$(mode).sdc),$(PNR))
build/%/final.def: build/%/eco.stamp
	LEVEL=$* SCAN_TOOL="$(PNR)" $(PNR) flow/eco.tcl > build/$*/eco.log 2>&1
build/%/final.spef: build/%/final.def ;

eco-tracker: build/$(T)/final.def
eco-chest: build/$(C)/final.def

# GDS
# The routed DEF is streamed with the kit's cell layouts, and the top with
# the partition's own GDS. The SRAMs have no layout and keep their LEF view.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(foreach sram,$(SRAMS),$(PLATFORM_DIR)/lef/$(sram).lef)
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM = $(PYTHON_EXE) scripts/def2gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt
$(T)_BLOCK_LEFS =
$(T)_BLOCK_GDS =
$(C)_BLOCK_LEFS = build/$(T)/tracker.lef
$(C)_BLOCK_GDS = build/$(T)/final.gds

build/$(T)/gds.stamp: build/$(T)/final.def FORCE
	$(call stamp,build/$(T)/final.def scripts/def2gds.py,$(STREAM))
build/$(C)/gds.stamp: build/$(C)/final.def build/$(T)/final.gds FORCE
	$(call stamp,build/$(C)/final.def build/$(T)/final.gds build/$(T)/tracker.lef scripts/def2gds.py,$(STREAM))
build/%/final.gds: build/%/gds.stamp
	$(STREAM) build/$*/final.def $@ --lef $(KIT_LEFS) $($*_BLOCK_LEFS) --gds $($*_BLOCK_GDS) $(KIT_GDS) \
	  --keep $(SRAMS) > build/$*/gds.log 2>&1

gds-tracker: build/$(T)/final.gds
gds-chest: build/$(C)/final.gds

# PICTURES
build/%/final.png: build/%/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$($*_BLOCK_LEFS)" PICTURE_DEF=build/$*/final.def \
	  PICTURE_PNG=$(CURDIR)/$@ $(OPENROAD) scripts/picture.tcl > build/$*/picture.log 2>&1

picture-tracker: build/$(T)/final.png
picture-chest: build/$(C)/final.png

# PARTITION VIEWS
# One session a corner, so each view keeps its own clock-to-output.
build/$(T)/views.stamp: build/$(T)/final.def build/$(T)/final.spef FORCE
	$(call stamp,build/$(T)/final.def build/$(T)/final.spef flow/views.tcl $(FLOW_COMMON) \
	  constraints/tracker_common.sdc constraints/tracker_model.sdc,$(PNR))
build/$(T)/tracker.lef: build/$(T)/views.stamp
	for corner in slow typical fast; do \
	  LEVEL=$(T) CORNER=$$corner $(PNR) flow/views.tcl > build/$(T)/views_$$corner.log 2>&1 || exit 1; \
	done
build/$(T)/tracker_slow.lib: build/$(T)/tracker.lef

views-tracker: build/$(T)/tracker.lef

# CHECKS
check-%: build/%/place.def
	LEVEL=$* DEF=build/$*/place.def $(OPENROAD) scripts/check_floorplan.tcl

FORCE:

.SECONDARY:
include ci.mk
include timing.mk
include signoff.mk
include handoff.mk
include power.mk
include spare.mk
include metal_eco.mk

# SIGN-OFF
# Both levels from their sources to GDS, then two streams side by side: the
# sign-off command on each level (the partition first, since the top reads
# its report), and the project's own checks with the hand-off views. The
# own checks time the router's parasitics, so their figures do not depend
# on how far the sign-off runs have got. Every part runs, and the target
# fails unless each level gives SIGNOFF PASS and every other part passed.
SIGNOFF_FLAGS ?=
STATUS = build/status$(SUFFIX)
signoff_level = signoff run signoff/$(1).toml -j 4 $(SIGNOFF_FLAGS) > $(STATUS)/$(1).log 2>&1; \
  tail -1 $(STATUS)/$(1).log | grep -q '^SIGNOFF PASS'; echo $$? > $(STATUS)/$(1)

.PHONY: signoff signoff-levels signoff-own
signoff: gds-chest views-tracker
	rm -rf $(STATUS) && mkdir -p $(STATUS)
	-$(MAKE) -j 2 signoff-levels signoff-own
	for part in $(T) $(C) own views; do echo "$$part $$(cat $(STATUS)/$$part)"; done
	cat $(STATUS)/$(T) $(STATUS)/$(C) $(STATUS)/own $(STATUS)/views | grep -qv '^0$$' && exit 1 || true

signoff-levels:
	-$(call signoff_level,$(T))
	-$(call signoff_level,$(C))

signoff-own:
	-$(MAKE) -k own-checks own-timing TIMING_TRACKER_SIGNOFF= TIMING_CHEST_SIGNOFF= > $(STATUS)/own.log 2>&1; \
	  echo $$? > $(STATUS)/own
	-{ $(MAKE) views && $(MAKE) views-check; } > $(STATUS)/views.log 2>&1; echo $$? > $(STATUS)/views

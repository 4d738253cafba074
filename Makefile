include tools/tools.mk

OPENROAD ?= openroad -no_init -exit

rtl_files = $(shell python3 -c 'import json, sys; print(" ".join(json.load(open(sys.argv[1]))["files"]))' $(1))
TRACKER_RTL ?= $(call rtl_files,designs/tracker.json)
CHEST_RTL ?= $(call rtl_files,design.json)

FLOW_COMMON = flow/setup.tcl flow/tracker.tcl flow/chest.tcl tools/pnr_hooks.tcl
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
build/tracker/synth.stamp: FORCE
	$(call stamp,$(TRACKER_RTL) tools/synth.tcl $(TRACKER_SDC),$(SYNTH))
build/tracker/synth.v: build/tracker/synth.stamp
	$(SYNTH) tracker build/tracker $(TRACKER_RTL) > build/tracker/synth.log 2>&1

build/chest/synth.stamp: FORCE
	$(call stamp,$(CHEST_RTL) tools/synth.tcl $(CHEST_SDC),$(SYNTH))
build/chest/synth.v: build/chest/synth.stamp
	$(SYNTH) chest build/chest $(CHEST_RTL) > build/chest/synth.log 2>&1

synth-tracker: build/tracker/synth.v
synth-chest: build/chest/synth.v

# UNIT AREAS
build/tracker/units.stamp: build/tracker/synth.v FORCE
	$(call stamp,build/tracker/synth.v flow/units.tcl $(FLOW_COMMON),$(PNR))
build/chest/units.stamp: build/chest/synth.v build/tracker/synth.v FORCE
	$(call stamp,build/chest/synth.v build/tracker/synth.v flow/units.tcl $(FLOW_COMMON),$(PNR))
build/%/units.txt: build/%/units.stamp
	LEVEL=$* $(PNR) flow/units.tcl > build/$*/units.log 2>&1

# FLOORPLAN
# Both floorplans take their sizes from the synthesized areas of both levels.
FLOORPLAN_FLOW = $(FLOW_COMMON) flow/plan.tcl flow/floorplan.tcl flow/pdn.tcl flow/scan_swap.tcl

build/tracker/floorplan.stamp: build/tracker/units.txt build/chest/units.txt FORCE
	$(call stamp,build/tracker/synth.v build/tracker/units.txt build/chest/units.txt \
	  $(FLOORPLAN_FLOW) $(TRACKER_SDC),$(PNR))
build/tracker/floorplan.def: build/tracker/floorplan.stamp
	LEVEL=tracker $(PNR) flow/floorplan.tcl > build/tracker/floorplan.log 2>&1

build/chest/floorplan.stamp: build/tracker/units.txt build/chest/units.txt build/tracker/tracker.lef FORCE
	$(call stamp,build/chest/synth.v build/tracker/units.txt build/chest/units.txt \
	  build/tracker/tracker.lef build/tracker/tracker_slow.lib $(FLOORPLAN_FLOW) $(CHEST_SDC),$(PNR))
build/chest/floorplan.def: build/chest/floorplan.stamp
	LEVEL=chest $(PNR) flow/floorplan.tcl > build/chest/floorplan.log 2>&1

floorplan-tracker: build/tracker/floorplan.def
floorplan-chest: build/chest/floorplan.def

# PLACEMENT
PLACE_FLOW = $(FLOW_COMMON) flow/place.tcl flow/clock_cells.tcl flow/scan_stitch.tcl

build/%/place.stamp: build/%/floorplan.def FORCE
	$(call stamp,build/$*/floorplan.def $(PLACE_FLOW) $(call MODE_SDC,$*),$(PNR))
build/%/place.def: build/%/place.stamp
	LEVEL=$* $(PNR) flow/place.tcl > build/$*/place.log 2>&1

place-tracker: build/tracker/place.def
place-chest: build/chest/place.def

# CLOCK TREE
# The tree is built on the functional clocks of the flow constraints, and
# repaired in a session of its own in every sign-off mode.
build/%/cts.stamp: build/%/place.def FORCE
	$(call stamp,build/$*/place.def $(FLOW_COMMON) flow/cts.tcl flow/cts_repair.tcl flow/clock_cells.tcl \
	  constraints/$*_flow.sdc $(call MODE_SDC,$*),$(PNR))
build/%/cts.def: build/%/cts.stamp
	LEVEL=$* $(PNR) flow/cts.tcl > build/$*/cts.log 2>&1
	LEVEL=$* $(PNR) flow/cts_repair.tcl > build/$*/cts_repair.log 2>&1

cts-tracker: build/tracker/cts.def
cts-chest: build/chest/cts.def

# ROUTING
build/%/route.stamp: build/%/cts.def FORCE
	$(call stamp,build/$*/cts.def $(FLOW_COMMON) flow/route.tcl $(call MODE_SDC,$*),$(PNR))
build/%/route.def: build/%/route.stamp
	LEVEL=$* $(PNR) flow/route.tcl > build/$*/route.log 2>&1

route-tracker: build/tracker/route.def
route-chest: build/chest/route.def

# FILL
build/%/finish.stamp: build/%/route.def FORCE
	$(call stamp,build/$*/route.def $(FLOW_COMMON) flow/finish.tcl constraints/$*_common.sdc \
	  constraints/$*_flow.sdc,$(PNR))
build/%/fill.def: build/%/finish.stamp
	LEVEL=$* $(PNR) flow/finish.tcl > build/$*/finish.log 2>&1

finish-tracker: build/tracker/fill.def
finish-chest: build/chest/fill.def

# ECO AND FINAL DATABASE
# The last setup, hold and limit violations on extracted wires, in every
# sign-off mode, are repaired in the routed layout. With none left, the
# filled layout is final as it is.
build/%/eco.stamp: build/%/fill.def FORCE
	$(call stamp,build/$*/fill.def $(FLOW_COMMON) flow/eco.tcl flow/recover.tcl constraints/$*_common.sdc \
	  $(foreach mode,func shift capture,constraints/$*_$(mode).sdc),$(PNR))
build/%/final.def: build/%/eco.stamp
	LEVEL=$* $(PNR) flow/eco.tcl > build/$*/eco.log 2>&1
build/%/final.spef: build/%/final.def ;

eco-tracker: build/tracker/final.def
eco-chest: build/chest/final.def

# GDS
# The routed DEF is streamed with the kit's cell layouts, and the top with
# the partition's own GDS. The SRAMs have no layout and keep their LEF view.
PLATFORM_DIR = $(FLOW_HOME)/platforms/asap7
KIT_LEFS = $(PLATFORM_DIR)/lef/asap7_tech_1x_201209.lef \
  $(foreach vt,L R SL,$(PLATFORM_DIR)/lef/asap7sc7p5t_28_$(vt)_1x_220121a.lef) \
  $(PLATFORM_DIR)/lef/fakeram_256x64.lef $(PLATFORM_DIR)/lef/fakeram_256x128.lef
KIT_GDS = $(foreach vt,L R SL,$(PLATFORM_DIR)/gds/asap7sc7p5t_28_$(vt)_220121a.gds)
STREAM = $(PYTHON_EXE) scripts/def2gds.py $(PLATFORM_DIR)/KLayout/asap7.lyt
tracker_BLOCK_LEFS =
tracker_BLOCK_GDS =
chest_BLOCK_LEFS = build/tracker/tracker.lef
chest_BLOCK_GDS = build/tracker/final.gds

build/tracker/gds.stamp: build/tracker/final.def FORCE
	$(call stamp,build/tracker/final.def scripts/def2gds.py,$(STREAM))
build/chest/gds.stamp: build/chest/final.def build/tracker/final.gds FORCE
	$(call stamp,build/chest/final.def build/tracker/final.gds build/tracker/tracker.lef scripts/def2gds.py,$(STREAM))
build/%/final.gds: build/%/gds.stamp
	$(STREAM) build/$*/final.def $@ --lef $(KIT_LEFS) $($*_BLOCK_LEFS) --gds $($*_BLOCK_GDS) $(KIT_GDS) \
	  --keep fakeram_256x64 fakeram_256x128 > build/$*/gds.log 2>&1

gds-tracker: build/tracker/final.gds
gds-chest: build/chest/final.gds

# PICTURES
build/%/final.png: build/%/final.def scripts/picture.tcl
	QT_QPA_PLATFORM=offscreen PICTURE_LEFS="$($*_BLOCK_LEFS)" PICTURE_DEF=build/$*/final.def \
	  PICTURE_PNG=$(CURDIR)/$@ $(OPENROAD) scripts/picture.tcl > build/$*/picture.log 2>&1

picture-tracker: build/tracker/final.png
picture-chest: build/chest/final.png

# PARTITION VIEWS
# One session a corner, so each view keeps its own clock-to-output.
build/tracker/views.stamp: build/tracker/final.def build/tracker/final.spef FORCE
	$(call stamp,build/tracker/final.def build/tracker/final.spef flow/views.tcl $(FLOW_COMMON) \
	  constraints/tracker_common.sdc constraints/tracker_model.sdc,$(PNR))
build/tracker/tracker.lef: build/tracker/views.stamp
	for corner in slow typical fast; do \
	  LEVEL=tracker CORNER=$$corner $(PNR) flow/views.tcl > build/tracker/views_$$corner.log 2>&1 || exit 1; \
	done
build/tracker/tracker_slow.lib: build/tracker/tracker.lef

views-tracker: build/tracker/tracker.lef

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

# SIGN-OFF
# Both levels from their sources to GDS, then two streams side by side: the
# sign-off command on each level (the partition first, since the top reads
# its report), and the project's own checks with the hand-off views. The
# own checks time the router's parasitics, so their figures do not depend
# on how far the sign-off runs have got. Every part runs, and the target
# fails unless each level gives SIGNOFF PASS and every other part passed.
SIGNOFF_FLAGS ?=
signoff_level = signoff run signoff/$(1).toml -j 4 $(SIGNOFF_FLAGS) > build/status/$(1).log 2>&1; \
  tail -1 build/status/$(1).log | grep -q '^SIGNOFF PASS'; echo $$? > build/status/$(1)

.PHONY: signoff signoff-levels signoff-own
signoff: gds-chest views-tracker
	rm -rf build/status && mkdir -p build/status
	-$(MAKE) -j 2 signoff-levels signoff-own
	for part in tracker chest own views; do echo "$$part $$(cat build/status/$$part)"; done
	cat build/status/tracker build/status/chest build/status/own build/status/views | grep -qv '^0$$' && exit 1 || true

signoff-levels:
	-$(call signoff_level,tracker)
	-$(call signoff_level,chest)

signoff-own:
	-$(MAKE) -k own-checks own-timing TIMING_TRACKER_SIGNOFF= TIMING_CHEST_SIGNOFF= > build/status/own.log 2>&1; \
	  echo $$? > build/status/own
	-{ $(MAKE) views && $(MAKE) views-check; } > build/status/views.log 2>&1; echo $$? > build/status/views

# METAL-ONLY ECO
# The base's digest is written once its final database stands, and each
# change runs from that database into build/eco/LEVEL_NAME. RELEASED_DIGEST,
# the md5 that a release's run record gives for the level, makes the stage
# stop on any other start. A base copied from another build is taken as it
# stands with make -o build/LEVEL/final.def.
RELEASED_DIGEST ?=
build/%/final.odb: build/%/final.def ;

build/%/digest.stamp: build/%/final.odb FORCE
	$(call stamp,build/$*/final.odb scripts/base_digest.tcl,$(PNR))
build/%/base_digest.txt: build/%/digest.stamp
	LEVEL=$* DIGEST_DB=build/$*/final.odb DIGEST_FILE=$@ $(PNR) scripts/base_digest.tcl > build/$*/base_digest.log 2>&1

METAL_ECO_FLOW = $(FLOW_COMMON) flow/metal_eco.tcl scripts/base_digest.tcl scripts/slew_scan.tcl \
  $(foreach part,common func shift capture,constraints/$(call design_of,$(C))_$(part).sdc)
METAL_ECO_BASE = build/$(C)/final.odb build/$(C)/final.spef build/$(C)/spares.txt build/$(C)/base_digest.txt \
  $(if $(filter $(T),$(C)),,build/$(T)/tracker_slow.lib build/$(T)/tracker_fast.lib)

build/eco/$(C)_%/eco.stamp: build/$(C)/base_digest.txt FORCE
	$(call stamp,$(METAL_ECO_BASE) tests/cases/change_$*.eco $(METAL_ECO_FLOW),$(PNR))
build/eco/$(C)_%/final.def: build/eco/$(C)_%/eco.stamp
	LEVEL=$(C) CHANGE=tests/cases/change_$*.eco OUT=build/eco/$(C)_$* RELEASED_DIGEST=$(RELEASED_DIGEST) \
	  SCAN_TOOL="$(PNR)" $(PNR) flow/metal_eco.tcl \
	  > build/eco/$(C)_$*/eco.log 2>&1

metal-eco-%: build/eco/$(C)_%/final.def ;

# LOGIC CHANGE
# Change B's patch goes into a copy of rtl/ under build/, never into rtl/,
# and the copy must elaborate at both lane counts. The design file that
# sign-off reads for the change lists the copy.
ECO_RTL = build/eco/rtl_b
ECO_CELL_MODELS = $(foreach lib,SEQ_RVT_TT_220101 AO_RVT_TT_201020,$(PLATFORM_DIR)/verilog/stdcell/asap7sc7p5t_$(lib).v)
ECO_SRAM_MODELS = tb/models/fakeram_256x64.sv tb/models/fakeram_256x128.sv tb/models/fakeram7_128x64.sv
ECO_PATCHED_RTL = $(patsubst rtl/%,$(ECO_RTL)/rtl/%,$(CHEST_RTL))

$(ECO_RTL)/rtl.stamp: FORCE
	$(call stamp,tests/cases/change_b.patch $(wildcard rtl/*.sv),patch -p1)
$(ECO_RTL)/elab.log: $(ECO_RTL)/rtl.stamp
	rm -rf $(ECO_RTL)/rtl && cp -r rtl $(ECO_RTL)/
	patch -d $(ECO_RTL) -p1 < tests/cases/change_b.patch > $@.new
	$(call eco_rtl_elab,chest,,$(ECO_CELL_MODELS),$(ECO_SRAM_MODELS) $(ECO_PATCHED_RTL)) >> $@.new 2>&1
	$(call eco_rtl_elab,chest,CHEST_LANES=1,$(ECO_CELL_MODELS),$(ECO_SRAM_MODELS) $(ECO_PATCHED_RTL)) >> $@.new 2>&1
	mv $@.new $@

$(ECO_RTL)/$(C).json: $(ECO_RTL)/elab.log $(CHEST_DESIGN)
	python3 -c 'import json, sys; design = json.load(open(sys.argv[1])); \
	  design["files"] = [sys.argv[2] + "/" + name if name.startswith("rtl/") else name for name in design["files"]]; \
	  print(json.dumps(design, indent=2))' $(CHEST_DESIGN) $(ECO_RTL) > $@

# SIGN-OFF OF A CHANGE
# The changed layout is streamed as the base is, and signed off against the
# base's final DEF. Change A keeps the function, so its netlist is also
# proved equal to the base's synthesized one.
build/eco/$(C)_%/final.gds: build/eco/$(C)_%/final.def
	$(STREAM) $< $@ --lef $(KIT_LEFS) $($(C)_BLOCK_LEFS) --gds $($(C)_BLOCK_GDS) $(KIT_GDS) \
	  --keep $(SRAMS) > $(@D)/gds.log 2>&1

ECO_CHECKS_a = frozen,equiv,rtl,timing
ECO_CHECKS_b = frozen,rtl,timing
metal-eco-signoff-b: $(ECO_RTL)/$(C).json
metal-eco-signoff-%: build/eco/$(C)_%/final.gds
	signoff run tests/cases/$(C)_eco_$*.toml --only $(ECO_CHECKS_$*) -j 4 --out build/eco/$(C)_$*/signoff \
	  > build/eco/$(C)_$*/signoff.log 2>&1; tail -1 build/eco/$(C)_$*/signoff.log

# STOPS
# Each case must end the stage with its own message: a target that matches
# nothing, a gate with no spare in reach, and a base with one fill cell
# moved since its digest.
build/eco/$(C)_moved/final.odb: build/$(C)/base_digest.txt tests/cases/move_fill.tcl
	mkdir -p $(@D)
	cp build/$(C)/final.spef build/$(C)/spares.txt build/$(C)/base_digest.txt $(@D)/
	LEVEL=$(C) MOVE_FROM=build/$(C)/final.odb MOVE_TO=$@ $(PNR) tests/cases/move_fill.tcl > $(@D)/move.log 2>&1

METAL_ECO_STOPS = missing:change_missing:build/$(C):'matches nothing' \
  far:change_far:build/$(C):'no free spare of kind inv' \
  moved:change_a:build/eco/$(C)_moved:'is not the base'

.PHONY: metal-eco-stops
metal-eco-stops: build/$(C)/base_digest.txt build/eco/$(C)_moved/final.odb
	@failed=0; for case in $(METAL_ECO_STOPS); do \
	  name=$${case%%:*}; rest=$${case#*:}; change=$${rest%%:*}; rest=$${rest#*:}; base=$${rest%%:*}; message=$${rest#*:}; \
	  mkdir -p build/eco/$(C)_stop_$$name; \
	  if LEVEL=$(C) CHANGE=tests/cases/$$change.eco BASE=$$base OUT=build/eco/$(C)_stop_$$name $(PNR) flow/metal_eco.tcl \
	       > build/eco/$(C)_stop_$$name/eco.log 2>&1; then \
	    echo "$$name: ran through"; failed=1; \
	  elif grep "metal eco: stopped" build/eco/$(C)_stop_$$name/eco.log | grep -q "$$message"; then \
	    echo "$$name: $$(grep 'metal eco: stopped' build/eco/$(C)_stop_$$name/eco.log)"; \
	  else \
	    echo "$$name: failed without its message"; failed=1; \
	  fi; \
	done; exit $$failed

# OWN CHECKS OF A CHANGE
# The router also moves neighbouring wires and clock trunks, so the clock
# slew, the shift-edge separation and the flat timing are measured on the
# changed top as on the base, with the router's parasitics of both levels.
metal-eco-own-%: build/eco/$(C)_%/final.def
	$(MAKE) --no-print-directory -k clock-slew shift-separation flat-timing SLEW_LEVELS=$(C) \
	  TIMING_DIR=build/eco/$(C)_$*/own_timing TIMING_CHEST_DEF=build/eco/$(C)_$*/final.def \
	  TIMING_CHEST_NETLIST=build/eco/$(C)_$*/final.v TIMING_CHEST_SPEF=build/eco/$(C)_$*/final.spef \
	  TIMING_TRACKER_SIGNOFF= TIMING_CHEST_SIGNOFF= > build/eco/$(C)_$*/own_timing.log 2>&1; \
	  status=$$?; grep -E '^(clock-slew|shift-separation|flat-timing): (worst|least|PASS|FAIL|[a-z]+ [A-Z]+ setup)' \
	    build/eco/$(C)_$*/own_timing.log; exit $$status

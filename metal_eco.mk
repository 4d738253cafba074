# METAL-ONLY ECO
# The base's digest is written once its final database stands, and each
# change runs from that database into build/eco/LEVEL_NAME. A base copied
# from another build is taken as it stands with make -o build/LEVEL/final.def.
build/%/final.odb: build/%/final.def ;

build/%/digest.stamp: build/%/final.odb FORCE
	$(call stamp,build/$*/final.odb scripts/base_digest.tcl,$(PNR))
build/%/base_digest.txt: build/%/digest.stamp
	LEVEL=$* DIGEST_DB=build/$*/final.odb DIGEST_FILE=$@ $(PNR) scripts/base_digest.tcl > build/$*/base_digest.log 2>&1

METAL_ECO_FLOW = $(FLOW_COMMON) flow/metal_eco.tcl scripts/base_digest.tcl \
  $(foreach part,common func shift capture,constraints/$(call design_of,$(C))_$(part).sdc)
METAL_ECO_BASE = build/$(C)/final.odb build/$(C)/final.spef build/$(C)/spares.txt build/$(C)/base_digest.txt \
  $(if $(filter $(T),$(C)),,build/$(T)/tracker_slow.lib build/$(T)/tracker_fast.lib)

build/eco/$(C)_%/eco.stamp: build/$(C)/base_digest.txt FORCE
	$(call stamp,$(METAL_ECO_BASE) tests/cases/change_$*.eco $(METAL_ECO_FLOW),$(PNR))
build/eco/$(C)_%/final.def: build/eco/$(C)_%/eco.stamp
	LEVEL=$(C) CHANGE=tests/cases/change_$*.eco OUT=build/eco/$(C)_$* $(PNR) flow/metal_eco.tcl \
	  > build/eco/$(C)_$*/eco.log 2>&1

metal-eco-%: build/eco/$(C)_%/final.def ;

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

# CONTINUOUS INTEGRATION
include tools/equivalence.mk

CI_DIR = build/ci
SIGNOFF_RUN = signoff run -j 4
BENCH_CHECKS = lock,design,bench,coverage,mutants
CI_STEPS = bench flow-ci equivalence-tracker early check-floorplan-ci bench16

.PHONY: ci bench bench16 flow-ci equivalence-tracker early check-floorplan-ci floorplan-check-tracker floorplan-check-chest

# Runs each target in a make of its own, so they keep their order, and fails
# at the end if any of them failed.
each = @+status=0; for target in $(1); do $(MAKE) --no-print-directory $$target || status=1; done; exit $$status

# Every step runs, even after one has failed, and the run fails at the end.
ci:
	@passed=0; failed=0; failures=""; \
	for step in $(CI_STEPS); do \
	  start=$$(date +%s); \
	  echo "ci: $$step"; \
	  if $(MAKE) --no-print-directory $$step; then \
	    passed=$$((passed + 1)); verdict=passed; \
	  else \
	    failed=$$((failed + 1)); verdict=failed; failures="$$failures $$step"; \
	  fi; \
	  echo "ci: $$step $$verdict in $$(($$(date +%s) - start)) s"; \
	done; \
	if [ $$failed -gt 0 ]; then echo "ci: failed steps:$$failures"; fi; \
	echo "ci: $$passed passed, $$failed failed"; \
	[ $$failed -eq 0 ]

# TESTBENCH
bench:
	$(SIGNOFF_RUN) signoff/chest.toml --only $(BENCH_CHECKS) --out $(CI_DIR)/bench

bench16:
	$(SIGNOFF_RUN) signoff/chest16.toml --only $(BENCH_CHECKS) --out $(CI_DIR)/bench16

# FLOW TO PLACEMENT
flow-ci: place-tracker
	$(call each,$(CI_DIR)/early_tracker.pass floorplan-check-tracker)

# EQUIVALENCE
build/tracker/place.v: build/tracker/place.def ;

equivalence-tracker: $(EQUIV_INPUTS)
	$(EQUIV_RUN)

# EARLY SIGN-OFF
# A level's early run stands while its layout, constraints and configuration
# stay as they were, so flow-ci and early share the tracker's run.
$(CI_DIR)/early_%.pass: build/%/place.def design.json $(wildcard designs/*.json constraints/*.sdc signoff/*.toml)
	@rm -f $@
	$(SIGNOFF_RUN) signoff/$*.toml --early build/$*/place.def --out $(CI_DIR)/early_$*
	@touch $@

early:
	$(call each,$(CI_DIR)/early_tracker.pass $(CI_DIR)/early_chest.pass)

# FLOORPLAN CHECKS
# Static pattern rules, because make finds no pattern rule for a phony target.
floorplan-check-tracker floorplan-check-chest: floorplan-check-%: build/%/place.def
	LEVEL=$* DEF=build/$*/place.def $(OPENROAD) -threads 4 scripts/check_floorplan.tcl

check-floorplan-ci:
	$(call each,floorplan-check-tracker floorplan-check-chest)

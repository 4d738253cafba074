# EQUIVALENCE WITH A RELEASE
# make -f tools/release_equivalence.mk RELEASE_BUILD=DIR compares the
# synthesized netlists in build/ with those of a release's build folder,
# register by register. The top goes in with the partition netlist beside
# it, so that both levels are proved flat. The checker refuses a path
# through a link and inputs in its own folder, so it runs in the real
# folder with its inputs one below.
RELEASE_BUILD ?= $(error RELEASE_BUILD names the release's build folder)
RELEASE_DIR := $(realpath build)/equiv_release
RELEASE_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RELEASE_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(RELEASE_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(RELEASE_NLDM)/fakeram_256x64.lib $(RELEASE_NLDM)/fakeram_256x128.lib
RELEASE_CLOCKS_tracker = clk
RELEASE_CLOCKS_chest = clk ring_clk scan_clk_top scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3
RELEASE_PARTS_tracker = tracker
RELEASE_PARTS_chest = chest tracker

.PHONY: equivalence-release equivalence-release-tracker equivalence-release-chest

equivalence-release: equivalence-release-tracker equivalence-release-chest

equivalence-release-tracker equivalence-release-chest: equivalence-release-%:
	rm -rf $(RELEASE_DIR)/$*
	mkdir -p $(RELEASE_DIR)/$*/inputs
	cat $(foreach part,$(RELEASE_PARTS_$*),$(RELEASE_BUILD)/$(part)/synth.v) > $(RELEASE_DIR)/$*/inputs/release.v
	cat $(foreach part,$(RELEASE_PARTS_$*),build/$(part)/synth.v) > $(RELEASE_DIR)/$*/inputs/candidate.v
	cd $(RELEASE_DIR)/$* && eqcheck inputs/release.v inputs/candidate.v --top $* --paired \
	  $(addprefix --lib ,$(RELEASE_LIBS)) $(addprefix --clock ,$(RELEASE_CLOCKS_$*)) \
	  --threads 4 --wall 900 --report report.json --log eqcheck.log > run.log 2>&1; \
	  status=$$?; tail -n 8 run.log; exit $$status

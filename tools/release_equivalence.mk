# EQUIVALENCE WITH A RELEASE
# make -f tools/release_equivalence.mk RELEASE_BUILD=DIR compares the
# netlists in build/ (or CANDIDATE_BUILD) with those of a release's build
# folder, register by register, and LANES=1 takes the 16-carrier levels. The
# top goes in with the partition netlist beside it, so that both levels are
# proved flat. The checker refuses a path through a link and inputs in its
# own folder, so it runs in the real folder with its inputs one below.
RELEASE_BUILD ?= $(error RELEASE_BUILD names the release's build folder)
CANDIDATE_BUILD ?= build
LANES ?= 2
RELEASE_SUFFIX := $(if $(filter 1,$(LANES)),16,)
RELEASE_SRAMS := $(if $(RELEASE_SUFFIX),fakeram7_128x64,fakeram_256x64 fakeram_256x128)
RELEASE_DIR := $(realpath build)/equiv_release
RELEASE_NLDM = $(FLOW_HOME)/platforms/asap7/lib/NLDM
RELEASE_LIBS = $(foreach vt,LVT RVT SLVT,$(addprefix $(RELEASE_NLDM)/asap7sc7p5t_, \
  AO_$(vt)_SS_nldm_211120.lib.gz INVBUF_$(vt)_SS_nldm_220122.lib.gz OA_$(vt)_SS_nldm_211120.lib.gz \
  SIMPLE_$(vt)_SS_nldm_211120.lib.gz SEQ_$(vt)_SS_nldm_220123.lib)) \
  $(foreach sram,$(RELEASE_SRAMS),$(RELEASE_NLDM)/$(sram).lib)
RELEASE_CLOCKS_tracker = clk
RELEASE_CLOCKS_chest = clk ring_clk scan_clk_top scan_clk_part0 scan_clk_part1 scan_clk_part2 scan_clk_part3
RELEASE_PARTS_tracker = tracker
RELEASE_PARTS_chest = chest tracker
release_files = $(foreach part,$(RELEASE_PARTS_$(2)),$(1)/$(part)$(RELEASE_SUFFIX)/$(3))

.PHONY: equivalence-release equivalence-release-tracker equivalence-release-chest \
        equivalence-release-final equivalence-release-final-tracker equivalence-release-final-chest

equivalence-release: equivalence-release-tracker equivalence-release-chest

equivalence-release-tracker equivalence-release-chest: equivalence-release-%:
	rm -rf $(RELEASE_DIR)/$*$(RELEASE_SUFFIX)
	mkdir -p $(RELEASE_DIR)/$*$(RELEASE_SUFFIX)/inputs
	cat $(call release_files,$(RELEASE_BUILD),$*,synth.v) > $(RELEASE_DIR)/$*$(RELEASE_SUFFIX)/inputs/release.v
	cat $(call release_files,$(CANDIDATE_BUILD),$*,synth.v) > $(RELEASE_DIR)/$*$(RELEASE_SUFFIX)/inputs/candidate.v
	cd $(RELEASE_DIR)/$*$(RELEASE_SUFFIX) && eqcheck inputs/release.v inputs/candidate.v --top $* --paired \
	  $(addprefix --lib ,$(RELEASE_LIBS)) $(addprefix --clock ,$(RELEASE_CLOCKS_$*)) \
	  --threads 4 --wall 900 --report report.json --log eqcheck.log > run.log 2>&1; \
	  status=$$?; tail -n 8 run.log; exit $$status

# ROUTED NETLISTS
# Compared in the functional mode, with scan_en and test_mode held low. The
# chains are stitched by location and differ between two layouts, so the
# top's scan outputs leave both sides. A partition's scan outputs stay,
# since the top reads them on scan inputs that scan_en holds off.
RELEASE_FINAL_DIR = $(RELEASE_DIR)/final_$*$(RELEASE_SUFFIX)
RELEASE_NO_SCAN_OUT = /^module /,/;/{/^ *scan_out,$$/d;}; \
  s/^\( *\)output \(\[[0-9]*:[0-9]*\] \)\{0,1\}scan_out;/\1wire \2scan_out;/

# The spare flops and clock gates (flow/spares.tcl) have no partner in a
# layout without spares. In register pairing the checker lets a register of
# one side go unpaired while nothing reads it, so the count of unpaired
# registers on each side must equal that side's spare storage cells that
# the other side lacks. Its key for unread registers wants free registers
# and reset checking, which is a weaker claim than pairing.
define RELEASE_SPARE_RULE
import json, re, sys
report, golden, candidate = sys.argv[1:4]
def spares(path):
    names, instances, module, top = {}, [], None, None
    for line in open(path):
        found = re.match(r"module (\w+)", line)
        if found:
            module = found.group(1)
            top = top or module
            names[module] = set()
            continue
        found = re.match(r"\s*(\w+) (\w+) \(", line)
        if not found:
            continue
        if re.match(r"(SDF|DFF|ICG|DHL|DLL)", found.group(1)) and found.group(2).startswith("spare_g"):
            names[module].add(found.group(2))
        if module == top:
            instances.append(found.groups())
    flat = set(names[top])
    for master, instance in instances:
        if master != top and master in names:
            flat |= {instance + "/" + name for name in names[master]}
    return flat
golden, candidate = spares(golden), spares(candidate)
unpaired = json.load(open(report))["registers"]["unpaired"]
expected = [len(golden - candidate), len(candidate - golden)]
print("unpaired registers %s, spare storage cells without a partner %s" % (unpaired, expected))
sys.exit(0 if list(unpaired) == expected else 1)
endef
export RELEASE_SPARE_RULE

equivalence-release-final: equivalence-release-final-tracker equivalence-release-final-chest

equivalence-release-final-tracker equivalence-release-final-chest: equivalence-release-final-%:
	rm -rf $(RELEASE_FINAL_DIR)
	mkdir -p $(RELEASE_FINAL_DIR)/inputs
	for side in release candidate; do \
	  build=$$([ $$side = release ] && echo $(RELEASE_BUILD) || echo $(CANDIDATE_BUILD)); \
	  { sed -e '$(RELEASE_NO_SCAN_OUT)' $$build/$*$(RELEASE_SUFFIX)/final.v \
	    $(if $(filter chest,$*),&& cat $$build/tracker$(RELEASE_SUFFIX)/final.v); } \
	    > $(RELEASE_FINAL_DIR)/inputs/$$side.v || exit 1; \
	done
	{ echo "input_paths: ['inputs/release.v', 'inputs/candidate.v']"; \
	  echo "verilog_design1_top: '$*'"; \
	  echo "verilog_design2_top: '$*'"; \
	  echo "liberty_files: [$$(printf "'%s', " $(RELEASE_LIBS) | sed 's/, $$//')]"; \
	  echo "registers: paired"; \
	  echo "clock: [$$(printf "'%s', " $(RELEASE_CLOCKS_$*) | sed 's/, $$//')]"; \
	  echo "constants: {scan_en: 0, test_mode: 0}"; \
	  echo "threads: 4"; \
	  echo "budget_wall_s: 1800"; \
	  echo "report_json: 'report.json'"; \
	  echo "log_file: 'eqcheck.log'"; } > $(RELEASE_FINAL_DIR)/job.yaml
	cd $(RELEASE_FINAL_DIR) && { /usr/bin/time -f '%e s, %M KB' eqcheck --config job.yaml > run.log 2>&1; \
	  status=$$?; tail -n 3 run.log | cut -c 1-600; [ $$status -eq 0 ] || exit $$status; \
	  python3 -c "$$RELEASE_SPARE_RULE" report.json inputs/release.v inputs/candidate.v; }

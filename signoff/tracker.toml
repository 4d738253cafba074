include = ["signoff/tracker.limits.toml", "signoff/coverage.toml", "signoff/tracker_rules.toml"]
design = "designs/tracker.json"
patience = 3

[files]
synth = "build/tracker/synth.v"
def = "build/tracker/final.def"
gds = "build/tracker/final.gds"

[[mode]]
name = "func"
sdc = ["constraints/tracker_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/tracker_shift.sdc"]

[[mode]]
name = "capture"
sdc = ["constraints/tracker_capture.sdc"]

[[macro]]
name = "fakeram_256x64"
model = "tb/models/fakeram_256x64.sv"

[[macro]]
name = "fakeram7_128x64"
model = "tb/models/fakeram7_128x64.sv"

# Core resets that reach each partition between the last beat of an estimate
# and its commit, which no run of the testbench places. The files are the
# rest of the RTL, then the bench.
[[extra_bench]]
top = "estimate_reset_tb"
files = ["rtl/sram_256x128.sv", "rtl/sram_128x128.sv", "rtl/clock_mux.sv", "rtl/sync_bits.sv", "rtl/reset_sync.sv", "rtl/chest_skew.sv", "rtl/chest_estimate.sv", "rtl/chest_merge.sv", "rtl/chest_doppler.sv", "rtl/chest_ring.sv", "rtl/chest_clocking.sv", "rtl/chest.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv", "tests/estimate_reset_tb.sv"]
plusargs = ["+seed=1"]

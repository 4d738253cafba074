include = ["signoff/tracker16.limits.toml", "signoff/coverage.toml", "signoff/tracker_rules.toml"]
design = "designs/tracker16.json"
patience = 3

[files]
synth = "build/tracker16/synth.v"
def = "build/tracker16/final.def"
gds = "build/tracker16/final.gds"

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
name = "fakeram7_128x64"
model = "tb/models/fakeram7_128x64.sv"

# At one lane the partition serves carriers 0 to 3. The top passes no
# estimate of carriers 4 to 7, and their enables and step codes reach no
# logic (Helvite-CHEST specification, The 16-carrier build).
[[allow]]
what = "unread_input"
names = ["est_carrier[2]", "cfg_enable[4]", "cfg_enable[5]", "cfg_enable[6]", "cfg_enable[7]", "cfg_step[12]", "cfg_step[13]", "cfg_step[14]", "cfg_step[15]", "cfg_step[16]", "cfg_step[17]", "cfg_step[18]", "cfg_step[19]", "cfg_step[20]", "cfg_step[21]", "cfg_step[22]", "cfg_step[23]"]
reason = "carriers 4 to 7 do not exist at one lane: their enable bits and step codes and the top bit of the estimate carrier are left unconnected inside the partition"

# Core resets that reach each partition between the last beat of an estimate
# and its commit, which no run of the testbench places. The files are the
# rest of the RTL, then the bench.
[[extra_bench]]
top = "estimate_reset_tb"
files = ["rtl/sram_256x128.sv", "rtl/sram_128x128.sv", "rtl/clock_mux.sv", "rtl/sync_bits.sv", "rtl/reset_sync.sv", "rtl/chest_skew.sv", "rtl/chest_estimate.sv", "rtl/chest_merge.sv", "rtl/chest_doppler.sv", "rtl/chest_ring.sv", "rtl/chest_clocking.sv", "rtl/chest.sv", "tb/models/fakeram_256x64.sv", "tb/models/fakeram_256x128.sv", "tb/models/fakeram7_128x64.sv", "tests/estimate_reset_tb.sv"]
defines = ["CHEST_LANES=1"]
plusargs = ["+seed=1"]

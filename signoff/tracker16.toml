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

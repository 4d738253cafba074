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

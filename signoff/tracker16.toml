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

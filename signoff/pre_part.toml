include = "signoff/pre_part.limits.toml"
design = "designs/pre_part.json"

[files]
synth = "build/pre_part/synth/pre_part.v"
def = "build/pre_part/placed.def"

[[mode]]
name = "func"
sdc = ["constraints/pre_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_part_shift.sdc"]

[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]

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

# port budgets of the partition, 60% of the period left to the top's spine
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.428]
output_ns = [0.0, 0.428]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

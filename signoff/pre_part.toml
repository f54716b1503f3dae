include = "signoff/pre_part.limits.toml"
design = "designs/pre_part.json"

[files]
synth = "build/pre_part/synth/pre_part.v"
def = "build/pre_part/final/pre_part.def"
gds = "build/pre_part/final/pre_part.gds"

[[mode]]
name = "func"
sdc = ["constraints/pre_part_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_part_shift.sdc"]

# The record macro's power counts exactly 3 mW, so its view is read without
# its own power tables.
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
lib = { typical = "build/flow/fakeram_256x64_nopower.lib" }

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0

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

# scan flops and chains are stitched after synthesis, so the netlists are
# compared with the shift held off and the chain outputs left out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

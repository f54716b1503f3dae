include = ["signoff/pre_top.limits.toml", "signoff/pre_top.bumps.toml"]
design = "designs/pre_top.json"

[files]
synth = "build/pre_top/synth/pre_top.v"
def = "build/pre_top/final/pre_top.def"
gds = "build/pre_top/final/pre_top.gds"

[[mode]]
name = "func"
sdc = ["constraints/pre_top_func.sdc"]

[[mode]]
name = "shift"
sdc = ["constraints/pre_top_shift.sdc"]

# the record macro counts exactly 3 mW, so its view is read without its own
# power tables
[[macro]]
name = "fakeram_256x64"
model = ["tb/fakeram_256x64.sv"]
lib = { typical = "build/flow/fakeram_256x64_nopower.lib" }

[[macro]]
name = "pre_part"
lef = "build/pre_part/abstract/pre_part.lef"
gds = "build/pre_part/final/pre_part.gds"
lib = { slow = "build/pre_part/abstract/pre_part_slow.lib", typical = "build/pre_part/abstract/pre_part_typical.lib", fast = "build/pre_part/abstract/pre_part_fast.lib" }

[power]
mode = "func"
macro_mw.fakeram_256x64 = 3.0

# scan flops and chains are stitched after synthesis, so the netlists are
# compared with the shift held off and the chain outputs left out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

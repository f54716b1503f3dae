include = ["signoff/pre_top.limits.toml", "signoff/pre_top.bumps.toml"]
design = "designs/pre_top.json"

# cfg_clk is core_clk divided by two from the same source, rising edges aligned
related_clocks = [["core_clk", "cfg_clk"]]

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

# The timing ECO on the routed top may only size cells, add and take out
# buffers and reroute the nets it touched; its start is the flow's routed
# database.
[frozen]
start = "build/pre_top/orfs/results/asap7/pre_top/base/6_final.def"
keep = ["ports", "logic", "clock_tree", "pins", "pin_order", "outline"]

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

# each partition counts with its own run's power, which holds its record
# macros at 3 mW
[power]
mode = "func"

# scan flops and chains are stitched after synthesis, so the netlists are
# compared with the shift held off and the chain outputs left out
[[inserted]]
hold = { scan_en = 0 }
ports = ["scan_in*", "scan_out*"]
stage = "layout"
reason = "scan flops are swapped in and stitched by location in the layout flow"

# fixed fields of the interface
[[allow]]
what = "constant_output"
names = ["axi_bresp", "axi_rresp"]
reason = "every AXI4-Lite access completes with OKAY; the register file has no error response"

[[allow]]
what = "constant_output"
names = ["hz_ans_data[8]", "hz_ans_data[17]"]
reason = "the held bit of an answer is fixed by its slot: 0 on slot 0 and 1 on slot 1"

[[allow]]
what = "unread_input"
names = ["axi_awaddr[0]", "axi_awaddr[1]", "axi_araddr[0]", "axi_araddr[1]"]
reason = "registers are 32-bit words, so the byte offset within a word is not decoded"

# each reset pin enters two-flop synchronizers of its own domain, one for the
# logic and one for the port handshakes
[[crossing]]
scheme = "synchroniser"
from = ["core_rst_n", "cfg_rst_n"]
reason = "asynchronous reset pins of the two domains"

# white-box bench of the clock-gate rules, on runs in which partitions go
# idle and wake again
[[extra_bench]]
top = "pre_gate_tb"
files = ["tb/pre_fault_pkg.sv", "tb/pre_model_pkg.sv", "tb/pre_engine_pkg.sv", "tb/pre_tb.sv", "tb/pre_gate_tb.sv"]
inc = ["tb"]
plusargs = ["+test=reset_core", "+test=hazard"]

# white-box bench of the reset synchronizers: each reset released with
# transfers waiting, and the logic chain's first flop held at 0 for the
# release edge, as when two flops on the pin resolve apart
[[extra_bench]]
top = "pre_reset_sync_tb"
files = ["tb/pre_fault_pkg.sv", "tb/pre_reset_sync_tb.sv"]
inc = ["tb"]
plusargs = ["+test=cfg", "+test=core"]

# The reset synchronizers' bench forces the first flop of u_cfg_reset and
# u_core_reset by name, which a netlist without the module's hierarchy lacks.
[[mutants.keep]]
module = "reset_sync"
reason = "the reset synchronizers' bench forces the module's first flop by its hierarchical name"

kind = "block"
kit = "asap7"
cells = 70000                  # twice the planned size

[limits]
ir_drop_pct = 2.5              # share of the 3% drop

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[timing]
max_delay_ns = 0.714           # reset inputs to their synchronizers

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "cfg_clk"
modes = ["func"]
period_ns = 1.428
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# west
[[timing.port]]
name = ["ref_*"]
modes = ["func"]
input_ns = [0.0, 0.285]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["ord_*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

# east
[[timing.port]]
name = ["rq_*"]
modes = ["func"]
input_ns = [0.0, 0.320]
output_ns = [0.0, 0.320]

[[timing.port]]
name = ["hz_ans_*"]
modes = ["func"]
output_ns = [0.0, 0.285]

[[timing.port]]
name = ["hz_*"]
modes = ["func"]
input_ns = [0.0, 0.250]
output_ns = [0.0, 0.250]

# north
[[timing.port]]
name = ["axi_*"]
modes = ["func"]
input_ns = [0.0, 0.715]
output_ns = [0.0, 0.715]

# other ports
[[timing.port]]
name = ["*"]
modes = ["func"]
input_ns = [0.0, 0.357]
output_ns = [0.0, 0.357]

[[timing.port]]
name = ["*"]
modes = ["shift"]
input_ns = [0.0, 3.0]
output_ns = [0.0, 3.0]

[[timing.port]]
name = ["*"]
driver = "BUFx4_ASAP7_75t_R"
load_ff = 4.0

[[goal]]
figure = "bench_scan_cycles"
max = 288

# outline fixed at RTL freeze: eight partitions, channels and the spine
[[goal]]
figure = "die_area_um2"
max = 219507

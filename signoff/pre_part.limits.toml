kind = "block"
kit = "asap7"
cells = 72000                  # twice the planned size

[limits]
ir_drop_pct = 0.5              # share of the 3% drop

[routing]
top_layer = "M6"
top_supply_layer = "M7"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# outline fixed at RTL freeze, from the starting utilization of 62%
[[goal]]
figure = "die_area_um2"
max = 21900

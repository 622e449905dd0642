kind = "block"
kit = "asap7"
cells = 31000

[limits]
ir_drop_pct = 0.5

[routing]
top_layer = "M5"
top_supply_layer = "M5"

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

# outline fixed at RTL freeze: square, 62% starting utilization
[[goal]]
figure = "die_area_um2"
min = 3100.0
max = 3130.0

# 1.5 GHz speed grade of the tile: the 1.4 GHz tile's limits with the core
# clock at 0.666 ns (1.5015 GHz), same outline and layers
kind = "block"
kit = "asap7"
cells = 31000

# the 3% per rail is split 0.45% tile and 2.55% top at this grade, because
# the top's share reads about 2.53% when 1.4 GHz power is scaled to 666 ps
[limits]
ir_drop_pct = 0.45

[routing]
top_layer = "M5"
top_supply_layer = "M5"

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

# drop-in grade: the outline of the 1.4 GHz tile, square
[[goal]]
figure = "die_area_um2"
min = 3100.0
max = 3130.0

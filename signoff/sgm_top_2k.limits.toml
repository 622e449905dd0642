# derivative for rows up to 2,048 pixels: the 1.4 GHz top's limits, with
# the register file twice as deep (64 SRAMs, each charged 3 mW) on the same
# 16 hardened tiles; its outline is its own, fixed at its RTL freeze
# (616.464 x 532.440 um, long west to east)
kind = "block"
kit = "asap7"
cells = 62000

[limits]
ir_drop_pct = 2.5

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.0

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.714
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "apb_clk"
modes = ["func"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.clock]]
name = "*"
modes = ["shift"]
period_ns = 10.0
uncertainty_ns = [0.008, 0.021]

[[timing.port]]
name = "in_*"
modes = ["func"]
input_ns = [0.0, 0.320]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "out_*"
modes = ["func"]
output_ns = [0.0, 0.285]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 4.0

[[timing.port]]
name = "apb_p*"
modes = ["func"]
input_ns = [0.0, 5.0]
output_ns = [0.0, 5.0]
driver = "BUFx2_ASAP7_75t_L"
load_ff = 10.0

[[goal]]
figure = "bench_max_latency_cycles"
max = 22

[[goal]]
figure = "latency_spread_cycles"
value = "bench_max_latency_cycles - bench_min_latency_cycles"
max = 0

[[goal]]
figure = "throughput_gpixel_per_s"
value = "bench_pixels_per_cycle / period_clk_ns"
min = 1.4

[[goal]]
figure = "die_area_um2"
min = 328000.0
max = 328400.0

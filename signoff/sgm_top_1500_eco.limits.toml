# the top after its metal-only change, 1.5 GHz grade: the limits of sgm_top_1500
# 1.5 GHz speed grade of the top: the 1.4 GHz top's limits with the core
# clock at 0.666 ns (1.5015 GHz); the neighbours' port budgets stay in ps,
# the SRAM access power scales with the clock (3 mW at 1.4 GHz)
kind = "block"
kit = "asap7"
cells = 50000

# the 3% per rail is split 0.45% tile and 2.55% top at this grade
[limits]
ir_drop_pct = 2.55

[routing]
top_layer = "M7"
top_supply_layer = "M9"

[power]
macro_mw.fakeram7_256x256 = 3.25

[[timing.clock]]
name = "core_clk"
modes = ["func"]
period_ns = 0.666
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
min = 1.5

# drop-in grade: the outline of the 1.4 GHz top, 1.8:1
[[goal]]
figure = "die_area_um2"
min = 210000.0
max = 211100.0

# the top after its metal-only change, 1.4 GHz grade: the limits of sgm_top
kind = "block"
kit = "asap7"
cells = 50000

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

# outline fixed at RTL freeze: 1.8:1, long west to east
[[goal]]
figure = "die_area_um2"
min = 210000.0
max = 211100.0

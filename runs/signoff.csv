name,figure,value
sgm_tile,bench_cycles,4802
sgm_tile,bench_latency_cycles,14
sgm_tile,bench_pixels_per_cycle,1
sgm_tile,bench_window_end_ns,3373.29
sgm_tile,bench_window_start_ns,466.599
sgm_tile,cell_area_um2,2187.76
sgm_tile,core_area_um2,2892.67
sgm_tile,die_area_um2,3129.68
sgm_tile,excepted_endpoints,24
sgm_tile,exceptions,3
sgm_tile,hold_slack_ns,0.006213
sgm_tile,max_delays_ns,21.428
sgm_tile,period_ns,0.714
sgm_tile,power_mw,14.8002
sgm_tile,setup_slack_ns,0.001917
sgm_tile,synth_cells,10943
sgm_tile,timed_endpoints,16275
sgm_tile,wire_length_um,56173.5
sgm_tile_1500,bench_cycles,4847
sgm_tile_1500,bench_latency_cycles,14
sgm_tile_1500,bench_pixels_per_cycle,1
sgm_tile_1500,bench_window_end_ns,3176.49
sgm_tile_1500,bench_window_start_ns,465.201
sgm_tile_1500,cell_area_um2,2221.76
sgm_tile_1500,core_area_um2,2892.67
sgm_tile_1500,die_area_um2,3129.68
sgm_tile_1500,excepted_endpoints,24
sgm_tile_1500,exceptions,3
sgm_tile_1500,hold_slack_ns,0.002064
sgm_tile_1500,max_delays_ns,21.332
sgm_tile_1500,period_ns,0.666
sgm_tile_1500,power_mw,15.9573
sgm_tile_1500,setup_slack_ns,0.001755
sgm_tile_1500,synth_cells,11140
sgm_tile_1500,timed_endpoints,16275
sgm_tile_1500,wire_length_um,57196.1
sgm_top,bench_cycles,4802
sgm_top,bench_latency_cycles,14
sgm_top,bench_pixels_per_cycle,1
sgm_top,bench_window_end_ns,3373.29
sgm_top,bench_window_start_ns,466.599
sgm_top,cell_area_um2,5630.75
sgm_top,core_area_um2,100844
sgm_top,die_area_um2,211053
sgm_top,excepted_endpoints,14850
sgm_top,exceptions,11
sgm_top,hold_slack_ns,0.008256
sgm_top,latency_spread_cycles,0
sgm_top,max_delays_ns,10.714
sgm_top,period_ns,0.714
sgm_top,power_mw,483.088
sgm_top,setup_slack_ns,0.046641
sgm_top,synth_cells,23670
sgm_top,throughput_gpixel_per_s,1.40056
sgm_top,timed_endpoints,64353
sgm_top,wire_length_um,1.47954e+06
sgm_top_1500,bench_cycles,4847
sgm_top_1500,bench_latency_cycles,14
sgm_top_1500,bench_pixels_per_cycle,1
sgm_top_1500,bench_window_end_ns,3176.49
sgm_top_1500,bench_window_start_ns,465.201
sgm_top_1500,cell_area_um2,5931.17
sgm_top_1500,core_area_um2,100844
sgm_top_1500,die_area_um2,211053
sgm_top_1500,excepted_endpoints,14850
sgm_top_1500,exceptions,11
sgm_top_1500,hold_slack_ns,0.01039
sgm_top_1500,latency_spread_cycles,0
sgm_top_1500,max_delays_ns,10.666
sgm_top_1500,period_ns,0.666
sgm_top_1500,power_mw,522.516
sgm_top_1500,setup_slack_ns,0.008987
sgm_top_1500,synth_cells,23595
sgm_top_1500,throughput_gpixel_per_s,1.5015
sgm_top_1500,timed_endpoints,64353
sgm_top_1500,wire_length_um,1.49674e+06

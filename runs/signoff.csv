name,figure,value
sgm_tile,bench_cycles,4802
sgm_tile,bench_latency_cycles,14
sgm_tile,bench_pixels_per_cycle,1
sgm_tile,bench_window_end_ns,3373.29
sgm_tile,bench_window_start_ns,466.599
sgm_tile,cell_area_um2,2217.44
sgm_tile,core_area_um2,2892.67
sgm_tile,die_area_um2,3129.68
sgm_tile,excepted_endpoints,24
sgm_tile,exceptions,3
sgm_tile,hold_slack_ns,0.003011
sgm_tile,max_delays_ns,21.428
sgm_tile,period_ns,0.714
sgm_tile,power_mw,14.8643
sgm_tile,setup_slack_ns,0.002729
sgm_tile,synth_cells,10943
sgm_tile,timed_endpoints,16356
sgm_tile,wire_length_um,56839
sgm_tile_1500,bench_cycles,4847
sgm_tile_1500,bench_latency_cycles,14
sgm_tile_1500,bench_pixels_per_cycle,1
sgm_tile_1500,bench_window_end_ns,3176.49
sgm_tile_1500,bench_window_start_ns,465.201
sgm_tile_1500,cell_area_um2,2252.84
sgm_tile_1500,core_area_um2,2892.67
sgm_tile_1500,die_area_um2,3129.68
sgm_tile_1500,excepted_endpoints,24
sgm_tile_1500,exceptions,3
sgm_tile_1500,hold_slack_ns,0.005614
sgm_tile_1500,max_delays_ns,21.332
sgm_tile_1500,period_ns,0.666
sgm_tile_1500,power_mw,15.9388
sgm_tile_1500,setup_slack_ns,0.00377
sgm_tile_1500,synth_cells,11116
sgm_tile_1500,timed_endpoints,16356
sgm_tile_1500,wire_length_um,57735.3
sgm_top,bench_cycles,4802
sgm_top,bench_latency_cycles,14
sgm_top,bench_pixels_per_cycle,1
sgm_top,bench_window_end_ns,3373.29
sgm_top,bench_window_start_ns,466.599
sgm_top,cell_area_um2,6005.47
sgm_top,core_area_um2,100844
sgm_top,die_area_um2,211053
sgm_top,excepted_endpoints,15184
sgm_top,exceptions,11
sgm_top,hold_slack_ns,0.006733
sgm_top,latency_spread_cycles,0
sgm_top,max_delays_ns,10.714
sgm_top,period_ns,0.714
sgm_top,power_mw,485.06
sgm_top,setup_slack_ns,0.010945
sgm_top,synth_cells,23635
sgm_top,throughput_gpixel_per_s,1.40056
sgm_top,timed_endpoints,64884
sgm_top,wire_length_um,1.46725e+06
sgm_top_1500,bench_cycles,4847
sgm_top_1500,bench_latency_cycles,14
sgm_top_1500,bench_pixels_per_cycle,1
sgm_top_1500,bench_window_end_ns,3176.49
sgm_top_1500,bench_window_start_ns,465.201
sgm_top_1500,cell_area_um2,5972.26
sgm_top_1500,core_area_um2,100844
sgm_top_1500,die_area_um2,211053
sgm_top_1500,excepted_endpoints,15184
sgm_top_1500,exceptions,11
sgm_top_1500,hold_slack_ns,0.005291
sgm_top_1500,latency_spread_cycles,0
sgm_top_1500,max_delays_ns,10.666
sgm_top_1500,period_ns,0.666
sgm_top_1500,power_mw,521.09
sgm_top_1500,setup_slack_ns,0.01927
sgm_top_1500,synth_cells,23636
sgm_top_1500,throughput_gpixel_per_s,1.5015
sgm_top_1500,timed_endpoints,64884
sgm_top_1500,wire_length_um,1.49718e+06
sgm_top_1500_eco,bench_cycles,4847
sgm_top_1500_eco,bench_latency_cycles,14
sgm_top_1500_eco,bench_pixels_per_cycle,1
sgm_top_1500_eco,bench_window_end_ns,3176.49
sgm_top_1500_eco,bench_window_start_ns,465.201
sgm_top_1500_eco,cell_area_um2,5912
sgm_top_1500_eco,core_area_um2,100844
sgm_top_1500_eco,die_area_um2,211053
sgm_top_1500_eco,excepted_endpoints,15148
sgm_top_1500_eco,exceptions,11
sgm_top_1500_eco,hold_slack_ns,0.009259
sgm_top_1500_eco,latency_spread_cycles,0
sgm_top_1500_eco,max_delays_ns,10.666
sgm_top_1500_eco,period_ns,0.666
sgm_top_1500_eco,power_mw,521.85
sgm_top_1500_eco,setup_slack_ns,0.026388
sgm_top_1500_eco,synth_cells,29819
sgm_top_1500_eco,throughput_gpixel_per_s,1.5015
sgm_top_1500_eco,timed_endpoints,64810
sgm_top_1500_eco,wire_length_um,1.4994e+06
sgm_top_2k,bench_cycles,4802
sgm_top_2k,bench_latency_cycles,14
sgm_top_2k,bench_pixels_per_cycle,1
sgm_top_2k,bench_window_end_ns,3373.29
sgm_top_2k,bench_window_start_ns,466.599
sgm_top_2k,cell_area_um2,7818.36
sgm_top_2k,core_area_um2,217611
sgm_top_2k,die_area_um2,328230
sgm_top_2k,excepted_endpoints,15492
sgm_top_2k,exceptions,11
sgm_top_2k,hold_slack_ns,0.008304
sgm_top_2k,latency_spread_cycles,0
sgm_top_2k,max_delays_ns,10.714
sgm_top_2k,period_ns,0.714
sgm_top_2k,power_mw,710.11
sgm_top_2k,setup_slack_ns,0.019012
sgm_top_2k,synth_cells,30040
sgm_top_2k,throughput_gpixel_per_s,1.40056
sgm_top_2k,timed_endpoints,82536
sgm_top_2k,wire_length_um,2.60741e+06
sgm_top_eco,bench_cycles,4802
sgm_top_eco,bench_latency_cycles,14
sgm_top_eco,bench_pixels_per_cycle,1
sgm_top_eco,bench_window_end_ns,3373.29
sgm_top_eco,bench_window_start_ns,466.599
sgm_top_eco,cell_area_um2,6037.07
sgm_top_eco,core_area_um2,100844
sgm_top_eco,die_area_um2,211053
sgm_top_eco,excepted_endpoints,15148
sgm_top_eco,exceptions,11
sgm_top_eco,hold_slack_ns,0.009673
sgm_top_eco,latency_spread_cycles,0
sgm_top_eco,max_delays_ns,10.714
sgm_top_eco,period_ns,0.714
sgm_top_eco,power_mw,485.4
sgm_top_eco,setup_slack_ns,0.045358
sgm_top_eco,synth_cells,29636
sgm_top_eco,throughput_gpixel_per_s,1.40056
sgm_top_eco,timed_endpoints,64810
sgm_top_eco,wire_length_um,1.49118e+06

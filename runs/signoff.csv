name,figure,value
dsc_tile,bench_cycles,40041
dsc_tile,bench_prism_interval_cycles,1.015
dsc_tile,bench_workload_window_end_ns,32311.3
dsc_tile,bench_workload_window_start_ns,3844
dsc_tile,cell_area_um2,3447.38
dsc_tile,core_area_um2,6008.83
dsc_tile,die_area_um2,6348.37
dsc_tile,excepted_endpoints,0
dsc_tile,exceptions,2
dsc_tile,hold_slack_ns,0.011318
dsc_tile,period_ns,0.941
dsc_tile,power_mw,4.14605
dsc_tile,setup_slack_ns,0.03599
dsc_tile,synth_cells,19410
dsc_tile,timed_endpoints,18112
dsc_tile,wire_length_um,92524.2
dsc_tile_1125,bench_cycles,40041
dsc_tile_1125,bench_prism_interval_cycles,1.015
dsc_tile_1125,bench_workload_window_end_ns,30459
dsc_tile_1125,bench_workload_window_start_ns,3623.7
dsc_tile_1125,cell_area_um2,3469.12
dsc_tile_1125,core_area_um2,6008.83
dsc_tile_1125,die_area_um2,6348.37
dsc_tile_1125,excepted_endpoints,0
dsc_tile_1125,exceptions,2
dsc_tile_1125,hold_slack_ns,0.012338
dsc_tile_1125,period_ns,0.888
dsc_tile_1125,power_mw,4.47615
dsc_tile_1125,setup_slack_ns,0.022834
dsc_tile_1125,synth_cells,19410
dsc_tile_1125,timed_endpoints,18108
dsc_tile_1125,wire_length_um,95597.4
dsc_top,bench_cycles,40041
dsc_top,bench_idle_window_end_ns,1933.5
dsc_top,bench_idle_window_start_ns,29.8
dsc_top,bench_prism_interval_cycles,1.015
dsc_top,bench_survivor_interval_cycles,4.041
dsc_top,bench_workload_window_end_ns,32311.3
dsc_top,bench_workload_window_start_ns,3844
dsc_top,cell_area_um2,6794.98
dsc_top,core_area_um2,87312.2
dsc_top,die_area_um2,90093.1
dsc_top,excepted_endpoints,0
dsc_top,exceptions,2
dsc_top,hold_slack_ns,0.014004
dsc_top,period_ns,0.941
dsc_top,power_mw,74.7136
dsc_top,setup_slack_ns,0.074627
dsc_top,synth_cells,29171
dsc_top,timed_endpoints,39102
dsc_top,wire_length_um,442710
dsc_top_1125,bench_cycles,40041
dsc_top_1125,bench_idle_window_end_ns,1822.7
dsc_top_1125,bench_idle_window_start_ns,28.1
dsc_top_1125,bench_prism_interval_cycles,1.015
dsc_top_1125,bench_survivor_interval_cycles,4.041
dsc_top_1125,bench_workload_window_end_ns,30459
dsc_top_1125,bench_workload_window_start_ns,3623.7
dsc_top_1125,cell_area_um2,6806.16
dsc_top_1125,core_area_um2,87312.2
dsc_top_1125,die_area_um2,90093.1
dsc_top_1125,excepted_endpoints,0
dsc_top_1125,exceptions,2
dsc_top_1125,hold_slack_ns,0.014204
dsc_top_1125,period_ns,0.888
dsc_top_1125,power_mw,79.6995
dsc_top_1125,setup_slack_ns,0.038074
dsc_top_1125,synth_cells,29171
dsc_top_1125,timed_endpoints,39128
dsc_top_1125,wire_length_um,438257

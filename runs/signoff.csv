name,figure,value
pst_tile,bench_cycles_per_subread,1024
pst_tile,bench_latency_cycles,1176
pst_tile,cell_area_um2,1961.32
pst_tile,core_area_um2,2647.49
pst_tile,die_area_um2,2878.91
pst_tile,excepted_endpoints,0
pst_tile,exceptions,2
pst_tile,hold_slack_ns,0.010636
pst_tile,period_ns,0.7407
pst_tile,power_mw,9.55641
pst_tile,setup_slack_ns,0.027748
pst_tile,synth_cells,10695
pst_tile,timed_endpoints,13054
pst_tile,wire_length_um,44706.2
pst_tile_1500,bench_cycles_per_subread,1024
pst_tile_1500,bench_latency_cycles,1176
pst_tile_1500,cell_area_um2,1951.8
pst_tile_1500,core_area_um2,2647.49
pst_tile_1500,die_area_um2,2878.91
pst_tile_1500,excepted_endpoints,0
pst_tile_1500,exceptions,2
pst_tile_1500,hold_slack_ns,0.010144
pst_tile_1500,period_ns,0.66667
pst_tile_1500,power_mw,10.4835
pst_tile_1500,setup_slack_ns,0.023268
pst_tile_1500,synth_cells,10749
pst_tile_1500,timed_endpoints,13054
pst_tile_1500,wire_length_um,44978.8
pst_top,bench_cycles_per_subread,1024
pst_top,bench_latency_cycles,1176
pst_top,cell_area_um2,6534.68
pst_top,core_area_um2,52429.9
pst_top,die_area_um2,105567
pst_top,excepted_endpoints,32
pst_top,exceptions,3
pst_top,hold_slack_ns,0.009458
pst_top,period_ns,0.7407
pst_top,power_mw,252.961
pst_top,setup_slack_ns,0
pst_top,synth_cells,26257
pst_top,timed_endpoints,40024
pst_top,wire_length_um,544527
pst_top_split,bench_cycles_per_subread,1024
pst_top_split,bench_latency_cycles,1176
pst_top_split,cell_area_um2,6605.13
pst_top_split,core_area_um2,28737.1
pst_top_split,die_area_um2,81630
pst_top_split,excepted_endpoints,32
pst_top_split,exceptions,3
pst_top_split,hold_slack_ns,0.002682
pst_top_split,period_ns,0.7407
pst_top_split,power_mw,314.944
pst_top_split,setup_slack_ns,0
pst_top_split,synth_cells,26892
pst_top_split,timed_endpoints,40556
pst_top_split,wire_length_um,520924
pst_top_split_1500,bench_cycles_per_subread,1024
pst_top_split_1500,bench_latency_cycles,1176
pst_top_split_1500,cell_area_um2,6407.98
pst_top_split_1500,core_area_um2,28737.1
pst_top_split_1500,die_area_um2,81630
pst_top_split_1500,excepted_endpoints,32
pst_top_split_1500,exceptions,3
pst_top_split_1500,hold_slack_ns,0.005458
pst_top_split_1500,period_ns,0.66667
pst_top_split_1500,power_mw,339.078
pst_top_split_1500,setup_slack_ns,0
pst_top_split_1500,synth_cells,26073
pst_top_split_1500,timed_endpoints,40556
pst_top_split_1500,wire_length_um,493205
pst_top_split_eco,bench_cycles_per_subread,1024
pst_top_split_eco,bench_latency_cycles,1176
pst_top_split_eco,cell_area_um2,6615.35
pst_top_split_eco,core_area_um2,28737.1
pst_top_split_eco,die_area_um2,81630
pst_top_split_eco,excepted_endpoints,32
pst_top_split_eco,exceptions,3
pst_top_split_eco,hold_slack_ns,0.002741
pst_top_split_eco,period_ns,0.7407
pst_top_split_eco,power_mw,249.368
pst_top_split_eco,setup_slack_ns,0
pst_top_split_eco,synth_cells,26563
pst_top_split_eco,timed_endpoints,40592
pst_top_split_eco,wire_length_um,521343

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

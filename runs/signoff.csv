name,figure,value
pst_tile,bench_cycles_per_subread,1024
pst_tile,bench_latency_cycles,1176
pst_tile,cell_area_um2,1962.79
pst_tile,core_area_um2,2647.49
pst_tile,die_area_um2,2878.91
pst_tile,excepted_endpoints,0
pst_tile,exceptions,2
pst_tile,hold_slack_ns,0.009924
pst_tile,period_ns,0.7407
pst_tile,power_mw,9.7383
pst_tile,setup_slack_ns,0.028915
pst_tile,synth_cells,10695
pst_tile,timed_endpoints,13054
pst_tile,wire_length_um,44527.9

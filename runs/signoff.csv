name,figure,value
tm_core,bench_cycles,863
tm_core,bench_tracks_per_mcycle,619113
tm_core,cell_area_um2,20142.8
tm_core,core_area_um2,270156
tm_core,die_area_um2,273489
tm_core,excepted_endpoints,948
tm_core,exceptions,21
tm_core,hold_slack_ns,0.002448
tm_core,max_delays_ns,24.6667
tm_core,period_ns,0.66667
tm_core,power_mw,209.535
tm_core,setup_slack_ns,0.001907
tm_core,synth_cells,92424
tm_core,timed_endpoints,232504
tm_core,wire_length_um,1.63255e+06
tm_tile,bench_cycles,863
tm_tile,bench_tracks_per_mcycle,619113
tm_tile,cell_area_um2,10568.8
tm_tile,core_area_um2,15559.1
tm_tile,die_area_um2,15830.8
tm_tile,excepted_endpoints,36
tm_tile,exceptions,3
tm_tile,hold_slack_ns,0.005908
tm_tile,period_ns,0.66667
tm_tile,power_mw,12.4329
tm_tile,setup_slack_ns,0.00951
tm_tile,synth_cells,60587
tm_tile,timed_endpoints,104094
tm_tile,wire_length_um,311131

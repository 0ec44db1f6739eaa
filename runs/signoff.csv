name,figure,value
tm_core,bench_cycles,863
tm_core,bench_tracks_per_mcycle,619113
tm_core,cell_area_um2,20547.4
tm_core,core_area_um2,270156
tm_core,die_area_um2,273489
tm_core,excepted_endpoints,936
tm_core,exceptions,21
tm_core,hold_slack_ns,0.006025
tm_core,max_delays_ns,24.6667
tm_core,period_ns,0.66667
tm_core,power_mw,205.98
tm_core,setup_slack_ns,0.006633
tm_core,synth_cells,92424
tm_core,timed_endpoints,208813
tm_core,wire_length_um,1.6354e+06
tm_tile,bench_cycles,863
tm_tile,bench_tracks_per_mcycle,619113
tm_tile,cell_area_um2,10492.7
tm_tile,core_area_um2,15559.1
tm_tile,die_area_um2,15830.8
tm_tile,excepted_endpoints,36
tm_tile,exceptions,3
tm_tile,hold_slack_ns,0.007243
tm_tile,period_ns,0.66667
tm_tile,power_mw,11.9132
tm_tile,setup_slack_ns,0.011223
tm_tile,synth_cells,60587
tm_tile,timed_endpoints,92348
tm_tile,wire_length_um,308905

name,figure,value
tm_tile,bench_cycles,861
tm_tile,bench_tracks_per_mcycle,619113
tm_tile,cell_area_um2,10595.6
tm_tile,core_area_um2,15559.1
tm_tile,die_area_um2,15830.8
tm_tile,excepted_endpoints,36
tm_tile,exceptions,3
tm_tile,hold_slack_ns,0.003924
tm_tile,period_ns,0.66667
tm_tile,power_mw,12.1614
tm_tile,setup_slack_ns,0.003301
tm_tile,synth_cells,60587
tm_tile,timed_endpoints,92348
tm_tile,wire_length_um,318520

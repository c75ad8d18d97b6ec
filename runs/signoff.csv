name,figure,value
spc,bench_engine_cycles,2048
spc,bench_frame_cycles,3456
spc,bench_latency_cycles,6720
spc,cell_area_um2,12970.5
spc,core_area_um2,37502.6
spc,die_area_um2,39234.9
spc,excepted_endpoints,13191
spc,exceptions,14
spc,hold_slack_ns,0.003128
spc,max_delays_ns,0.904
spc,period_ns,0.904
spc,power_mw,81.0469
spc,setup_slack_ns,0.010347
spc,synth_cells,72396
spc,timed_endpoints,54880
spc,wire_length_um,586283

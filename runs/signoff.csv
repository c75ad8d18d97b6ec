name,figure,value
spc,bench_engine_cycles,2048
spc,bench_frame_cycles,3456
spc,bench_latency_cycles,6720
spc,cell_area_um2,12136.6
spc,core_area_um2,37502.6
spc,die_area_um2,39234.9
spc,excepted_endpoints,13191
spc,exceptions,14
spc,hold_slack_ns,0.01269
spc,max_delays_ns,0.904
spc,period_ns,0.904
spc,power_mw,70.1
spc,setup_slack_ns,0.013326
spc,synth_cells,72396
spc,timed_endpoints,57716
spc,wire_length_um,534325

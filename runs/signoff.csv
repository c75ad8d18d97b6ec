name,figure,value
spc,bench_frame_cycles,3456
spc,bench_latency_cycles,6720
spc,cell_area_um2,12660.3
spc,core_area_um2,37550.4
spc,die_area_um2,39277.8
spc,excepted_endpoints,332
spc,exceptions,10
spc,hold_slack_ns,-0.17477
spc,max_delays_ns,0.904
spc,period_ns,0.904
spc,power_mw,70.4154
spc,setup_slack_ns,-0.073273
spc,synth_cells,71217
spc,timed_endpoints,54130
spc,wire_length_um,542064

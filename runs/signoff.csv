name,figure,value
spc,bench_engine_cycles,2048
spc,bench_frame_cycles,3456
spc,bench_latency_cycles,6720
spc,cell_area_um2,11921.7
spc,core_area_um2,37502.6
spc,die_area_um2,39234.9
spc,excepted_endpoints,12808
spc,exceptions,10
spc,hold_slack_ns,0.011052
spc,max_delays_ns,0.904
spc,period_ns,0.904
spc,power_mw,69.8353
spc,setup_slack_ns,0.023704
spc,synth_cells,71998
spc,timed_endpoints,57720
spc,wire_length_um,526845

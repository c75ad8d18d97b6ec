# clocks
create_clock -name clk_core -period 904 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# mission mode
# scan_en is low outside test, so its tree is timed in shift mode only
set_case_analysis 0 [get_ports scan_en]
# test_mode is low outside test, so resets come through their synchronizers
set_case_analysis 0 [get_ports test_mode]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05
# the memories have a typical view only, so they take twice the derate
set_timing_derate -early -cell_delay 0.90 [get_lib_cells {*/fakeram* */fakeregfile*}]
set_timing_derate -late -cell_delay 1.10 [get_lib_cells {*/fakeram* */fakeregfile*}]

# the modem's repeaters
set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
set_load 5 [all_outputs]

source /opt/signoff/sdc.tcl
set core [at_mean_arrival clk_core]
set ring [at_mean_arrival clk_ring]

# sample stream
set sample_in [get_ports {smp_in_valid smp_in_data[*]}]
set_input_delay {*}$core -max 360 $sample_in
set_input_delay {*}$core -min 0 $sample_in
set sample_out [get_ports {smp_out_valid smp_out_data[*]}]
set_output_delay {*}$core -max 410 $sample_out
set_output_delay {*}$core -min 0 $sample_out

# transmit bus
set bus_in [get_ports {dfe_in_valid dfe_in_data[*]}]
set_input_delay {*}$core -max 450 $bus_in
set_input_delay {*}$core -min 0 $bus_in
set bus_out [get_ports {dfe_out_valid dfe_out_data[*]}]
set_output_delay {*}$core -max 450 $bus_out
set_output_delay {*}$core -min 0 $bus_out

# register ring
set ring_in [get_ports {ring_in_frame ring_in_data[*]}]
set_input_delay {*}$ring -max 4000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_frame ring_out_data[*]}]
set_output_delay {*}$ring -max 4000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# test ports at 20% of the period
set test_in [get_ports {scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 181 $test_in
set_input_delay {*}$core -min 0 $test_in
set test_out [get_ports {scan_out[*]}]
set_output_delay {*}$core -max 181 $test_out
set_output_delay {*}$core -min 0 $test_out

# resets
# Both edges of each reset are timed from the mean clock arrival at the port registers, like every other port. A
# release is held to recovery and removal at the synchronizer and at the core reset's distribution registers, and an
# assertion reaches the synchronous resets through those registers' asynchronous clears. rst_core_n changes at most
# 300 ps after an edge of clk_core and acts at the next one, and rst_ring_n at most 9 ns after an edge of clk_ring.
set_input_delay {*}$core -max 300 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -max 9000 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

# crossings
# clk_core and clk_ring are asynchronous, and every crossing is synchronized or held, so it is bounded to one core period
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk_core] -to [get_clocks clk_ring]
# the same bound from ring to core
set_max_delay 904 -ignore_clock_latency -from [get_clocks clk_ring] -to [get_clocks clk_core]
# asynchronous clocks have no hold relation
set_false_path -hold -from [get_clocks clk_core] -to [get_clocks clk_ring]
# nor in the other direction
set_false_path -hold -from [get_clocks clk_ring] -to [get_clocks clk_core]

# clocks, both from the tester
create_clock -name clk_core -period 10000 [get_ports clk_core]
create_clock -name clk_ring -period 10000 [get_ports clk_ring]
set_clock_uncertainty -setup 27 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# shift
# scan_en selects the chains
set_case_analysis 1 [get_ports scan_en]
# test_mode bypasses the reset synchronizers
set_case_analysis 1 [get_ports test_mode]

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

# every port at 20% of the period
set core_in [get_ports {smp_in_valid smp_in_data[*] dfe_in_valid dfe_in_data[*] scan_en test_mode scan_in[*]}]
set_input_delay {*}$core -max 2000 $core_in
set_input_delay {*}$core -min 0 $core_in
set core_out [get_ports {smp_out_valid smp_out_data[*] dfe_out_valid dfe_out_data[*] scan_out[*]}]
set_output_delay {*}$core -max 2000 $core_out
set_output_delay {*}$core -min 0 $core_out
set ring_in [get_ports {ring_in_frame ring_in_data[*]}]
set_input_delay {*}$ring -max 2000 $ring_in
set_input_delay {*}$ring -min 0 $ring_in
set ring_out [get_ports {ring_out_frame ring_out_data[*]}]
set_output_delay {*}$ring -max 2000 $ring_out
set_output_delay {*}$ring -min 0 $ring_out

# data pins of the scan flops
# scan_en selects the scan input of every scan flop, so a data pin captures nothing from another register in
# shift and has no hold relation to it. Setup stays timed within the shift period, which bounds the crossings,
# paths from the ports keep their hold budget, and the scan inputs stay timed, among them the hop from clk_ring
# flops through scan_lockup_* to clk_core flops. scripts/shift_exceptions.tcl proves every scan enable is scan_en.
set scan_flops [get_cells -hierarchical -filter "ref_name =~ SDF*"]
if {[llength $scan_flops]} {
  set_false_path -hold -from [all_registers -clock_pins] -to [get_pins -of_objects $scan_flops -filter "lib_pin_name == D"]
}

# synchronizer first stages
# A first stage takes an asynchronous input by design and is kept off the chains. In shift its output reaches only
# the data pin of the second stage, which captures nothing, so a hold miss at its input has no effect.
# scripts/shift_exceptions.tcl proves that fan-out.
set_false_path -hold -to [get_pins -of_objects [get_cells -hierarchical *meta_q_reg] -filter "lib_pin_name == D"]

# resets
# test_mode bypasses the synchronizers, so both resets act directly and are timed like the other ports of this mode
set_input_delay {*}$core -max 2000 [get_ports rst_core_n]
set_input_delay {*}$core -min 0 [get_ports rst_core_n]
set_input_delay {*}$ring -max 2000 [get_ports rst_ring_n]
set_input_delay {*}$ring -min 0 [get_ports rst_ring_n]

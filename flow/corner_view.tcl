set corner $::env(VIEW_CORNER)
set kit_corners [list $corner]
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/report.tcl
set view_dir $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $view_dir

# extraction
# the kit has one set of extraction rules, so every corner gets the same wire RC
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $view_dir/${top}_$corner.spef
read_spef $view_dir/${top}_$corner.spef

# Timing model from the constraints without the modem's driving cells, because write_timing_model
# counts the clock port's driving cell into every arc. The full constraints are read afterwards.
rename set_driving_cell spc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
write_timing_model -library_name ${top}_$corner -cell_name $top $view_dir/${top}_$corner.lib
rename set_driving_cell {}
rename spc_set_driving_cell set_driving_cell

# final timing at this corner
read_sdc $::env(SDC_FUNC)
stage_report $::env(REPORTS_DIR)/final_$corner.txt "final, $corner, extracted parasitics"
clock_report $::env(REPORTS_DIR)/final_clock_$corner.txt clk_core $::env(SKEW_PORTS)

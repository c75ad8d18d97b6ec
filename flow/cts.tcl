set kit_corners {ss ff}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)
unset_dont_use $kit(freed)
source $::env(FLOW_DIR)/report.tcl

# trees and memory taps
source $::env(CLOCK_SCRIPT)

# port budgets follow the built tree, so the constraints are read again
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
clock_report $reports/cts_clock.txt clk_core $::env(SKEW_PORTS)
stage_report $reports/cts_before_repair.txt "clock tree before repair, SS and FF, estimated parasitics"

# setup repair
repair_timing -setup \
  -setup_margin $::env(CTS_SETUP_MARGIN) \
  -repair_tns $::env(CTS_REPAIR_TNS)

# hold repair
# scan_en and test_mode are left free here so that the shift paths get their hold buffers too
set before [llength [[ord::get_db_block] getInsts]]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before}]

detailed_placement
optimize_mirroring
check_placement -verbose

# reports
estimate_parasitics -placement
stage_report $reports/cts_timing.txt "clock tree, SS and FF, estimated parasitics,\
  setup margin $::env(CTS_SETUP_MARGIN) ps, hold margin $::env(CTS_HOLD_MARGIN) ps"
clock_report $reports/cts_clock.txt clk_core $::env(SKEW_PORTS)
set handle [open $reports/cts_clock.txt a]
puts $handle "hold buffers $hold_buffers"
close $handle

write_db $::env(OUT_DB)

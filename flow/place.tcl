set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)
unset_dont_use $kit(freed)

# port buffers and electrical repair
estimate_parasitics -placement
# scan_en and test_mode are constant in every mode, so buffering sees their nets only while they are free
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
buffer_ports
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

detailed_placement

# setup repair with ideal clocks
estimate_parasitics -placement
repair_timing -setup \
  -setup_margin $::env(PLACE_SETUP_MARGIN) \
  -repair_tns $::env(PLACE_REPAIR_TNS)

# electrical repair of what the timing moves left
repair_design -max_wire_length $::env(MAX_WIRE_LENGTH)

detailed_placement
optimize_mirroring
check_placement -verbose

# timing at the slow corner with placement parasitics
estimate_parasitics -placement
set reports $::env(REPORTS_DIR)
set instances [llength [[ord::get_db_block] getInsts]]
set slvt 0
foreach inst [[ord::get_db_block] getInsts] {
  if {[string match *_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set handle [open $reports/place_timing.txt w]
puts $handle "placement at SS, ideal clocks, estimated parasitics, setup margin $::env(PLACE_SETUP_MARGIN) ps"
puts $handle "instances $instances, SLVT [format %.1f [expr {100.0 * $slvt / $instances}]]% (cap $kit(slvt_cap_pct)%)"
close $handle
report_design_area >> $reports/place_timing.txt
report_worst_slack -max -digits 1 >> $reports/place_timing.txt
report_tns -digits 1 >> $reports/place_timing.txt
report_checks -path_delay max -group_path_count 20 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $reports/place_timing.txt
set handle [open $reports/place_timing.txt a]
puts $handle "max slew violations [sta::max_slew_violation_count]"
puts $handle "max capacitance violations [sta::max_capacitance_violation_count]"
puts $handle "max fanout violations [sta::max_fanout_violation_count]"
close $handle

write_db $::env(OUT_DB)

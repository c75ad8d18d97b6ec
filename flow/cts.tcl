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

# failing hold endpoints before repair, by pin and by whether both ends share a gate
set owner {}
dict for {group registers} [clock_groups clk_core] {
  foreach pin [dict keys $registers] {
    dict set owner [string range $pin 0 [string last / $pin]-1] $group
  }
}
set classes {}
set failing [sta::endpoint_violation_count min]
set ends [find_timing_paths -path_delay min -slack_max 0 -group_path_count 2000 -endpoint_path_count 1]
foreach end $ends {
  set endpoint [get_full_name [get_property $end endpoint]]
  set start [get_full_name [get_property $end startpoint]]
  set to [string range $endpoint 0 [string last / $endpoint]-1]
  set from [string range $start 0 [string last / $start]-1]
  set pin [string range $endpoint [string last / $endpoint]+1 end]
  if {![dict exists $owner $to]} {
    set class "$pin, no clk_core register"
  } elseif {![dict exists $owner $from]} {
    set class "$pin, from a port or other clock"
  } elseif {[dict get $owner $from] eq "free" && [dict get $owner $to] eq "free"} {
    set class "$pin, both free-running"
  } elseif {[dict get $owner $from] eq [dict get $owner $to]} {
    set class "$pin, same gate"
  } else {
    set class "$pin, other gate or none"
  }
  set slack [get_property $end slack]
  if {[dict exists $classes $class]} {
    lassign [dict get $classes $class] count worst
    dict set classes $class [list [incr count] [expr {min($worst, $slack)}]]
  } else {
    dict set classes $class [list 1 $slack]
  }
}
set handle [open $reports/cts_hold_before_repair.txt w]
puts $handle "hold before repair with scan_en and test_mode free, $failing failing endpoints, the worst [llength $ends] below"
puts $handle [format "%-40s %9s %10s" endpoints count worst_ps]
foreach class [lsort [dict keys $classes]] {
  puts $handle [format "%-40s %9d %10.1f" $class {*}[dict get $classes $class]]
}
close $handle
report_checks -path_delay min -group_path_count 10 -digits 1 >> $reports/cts_hold_before_repair.txt

repair_timing -hold -hold_margin $::env(CTS_HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
set hold_buffers [expr {[llength [[ord::get_db_block] getInsts]] - $before}]

detailed_placement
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

set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
set reports $::env(REPORTS_DIR)

# routing on the guides of the global route, layers as set in the kit design set-up
detailed_route \
  -output_drc $reports/route_drc.rpt \
  -verbose 1

# the kit LEF has no antenna rules, so this count is zero by construction and repair has no diode to insert
check_antennas -report_file $reports/route_antennas.txt

# violations left by the router
set violations 0
set handle [open $reports/route_drc.rpt]
foreach line [split [read $handle] \n] {
  if {[string match "*violation type:*" $line]} {
    incr violations
  }
}
close $handle
set handle [open $reports/route_drc_count.txt w]
puts $handle "detailed route violations $violations"
close $handle

write_db $::env(OUT_DB)

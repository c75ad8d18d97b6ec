set corner $::env(VIEW_CORNER)
set kit_corners [list $corner]
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_DIR)/report.tcl
set view_dir $::env(VIEW_DIR)
set top $::env(TOP)
read_spef $::env(VIEW_SPEF)

# Timing model from the constraints without the modem's driving cells, because write_timing_model
# counts the clock port's driving cell into every arc. The full constraints are read afterwards.
rename set_driving_cell spc_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set lib $view_dir/${top}_$corner.lib
write_timing_model -library_name ${top}_$corner -cell_name $top $lib
rename set_driving_cell {}
rename spc_set_driving_cell set_driving_cell

# supplies and area
# the model writes VDD and VSS as signal inputs and the cell area as the sum of its
# instances. they become pg pins at the corner's voltage, and the area is the die.
set handle [open $lib]
set text [read $handle]
close $handle
if {![regexp {nom_voltage\s*:\s*([0-9.]+);} $text -> voltage]} {
  error "views: $lib has no nom_voltage"
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set area [format %.3f [expr {double([$die dx]) * [$die dy] / $dbu / $dbu}]]
set edits [list \
  {(nom_voltage\s*:\s*[0-9.]+;\n)} "\\1  voltage_map (VDD, $voltage);\n  voltage_map (VSS, 0.0);\n" \
  {pin\("VDD"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}} \
    "pg_pin(\"VDD\") {\n      voltage_name : VDD;\n      pg_type : primary_power;\n    }" \
  {pin\("VSS"\) \{\n\s*direction : input;\n\s*capacitance : [0-9.]+;\n\s*\}} \
    "pg_pin(\"VSS\") {\n      voltage_name : VSS;\n      pg_type : primary_ground;\n    }" \
  {(\n    area : )[0-9.]+} "\\1$area;"]
foreach {pattern replacement} $edits {
  if {[regsub $pattern $text $replacement text] != 1} {
    error "views: $lib does not match $pattern once"
  }
}
set handle [open $lib w]
puts -nonewline $handle $text
close $handle

# final timing at this corner
read_sdc $::env(SDC_FUNC)
stage_report $::env(REPORTS_DIR)/final_$corner.txt "final, $corner, extracted parasitics"
clock_report $::env(REPORTS_DIR)/final_clock_$corner.txt clk_core $::env(SKEW_PORTS)

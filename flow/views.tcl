set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
set view_dir $::env(VIEW_DIR)
set top $::env(TOP)
file mkdir $view_dir
set block [ord::get_db_block]

# netlists
# filler, decap and tap cells have supply pins only, so they stay in the power netlist alone
set physical_only {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    set signal_pins 0
    foreach mterm [$master getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} {
        incr signal_pins
      }
    }
    if {!$signal_pins} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $view_dir/$top.v
write_verilog -include_pwr_gnd $view_dir/${top}_pg.v

# parasitics
# the kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
write_spef $view_dir/$top.spef

# supply pins on M8 and M9
# the grid makes pins of the M9 straps only. the M8 straps join them on the same
# port for this session, so the abstract shows every strap that the modem can meet.
foreach name {VDD VSS} {
  set pin [lindex [[$block findBTerm $name] getBPins] 0]
  foreach swire [[$block findNet $name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq "M8"} {
        odb::dbBox_create $pin [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]
      }
    }
  }
}

# abstract
set lef $view_dir/$top.lef
write_abstract_lef -bloat_occupied_layers $lef

# obstructions on the signal layers only
# the writer also covers the implant layers and M8 and M9 over the whole die,
# which would hide the supply pins and the space between them from the modem.
set tech [ord::get_db_tech]
set dbu [$block getDefUnits]
set die [$block getDieArea]
set width [format %.3f [expr {[$die dx] / double($dbu)}]]
set height [format %.3f [expr {[$die dy] / double($dbu)}]]
set highest [[$tech findLayer $kit(max_layer)] getRoutingLevel]
set obstruction "  OBS\n"
foreach layer [$tech getLayers] {
  if {[$layer getType] eq "ROUTING" && [$layer getRoutingLevel] <= $highest} {
    append obstruction "    LAYER [$layer getName] ;\n      RECT 0 0 $width $height ;\n"
  }
}
append obstruction "  END\n"

set handle [open $lef]
set text [read $handle]
close $handle
if {[regsub {\n  OBS\n.*?\n  END\n} $text "\n$obstruction" text] != 1} {
  error "views: no single OBS section in $lef"
}
set handle [open $lef w]
puts -nonewline $handle $text
close $handle

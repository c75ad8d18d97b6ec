set kit_corners {ss ff}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
set block [ord::get_db_block]
set out $::env(OUT_PREFIX)

# Mode state writes every signal net's wire as a sorted list of shapes, and every endpoint's worst
# setup and hold slack over SS and FF. Mode fanout writes the endpoints that a list of nets reaches.
if {$::env(MODE) eq "state"} {
  set handle [open $out.wires w]
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set wire [$net getWire]
    set shapes {}
    if {$wire ne "NULL"} {
      $iterator begin $wire
      while {[$iterator getNextPath $path]} {
        while {[$iterator getNextShape $path_shape]} {
          set shape [$path_shape cget -shape]
          set layer [expr {[$shape isVia] ? "via" : [[$shape getTechLayer] getName]}]
          lappend shapes "$layer,[$shape xMin],[$shape yMin],[$shape xMax],[$shape yMax]"
        }
      }
    }
    puts $handle "[$net getName]\t[join [lsort $shapes] { }]"
  }
  close $handle

  # the routed block has no extraction of its own, so it is extracted here with the flow's rules
  set spef $::env(SPEF)
  if {![file exists $spef]} {
    define_process_corner -ext_model_index 0 X
    extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
    write_spef $spef
  }
  foreach corner $kit_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  sta::worst_slack_cmd max
  set handle [open $out.slacks w]
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6} {
      puts $handle "[get_full_name $pin]\t$setup\t$hold"
    }
  }
  close $handle
  exit
}

# A clock net reaches the data inputs of the cells that it clocks and everything that they launch.
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
set handle [open $::env(NETS)]
set names [split [string trim [read $handle]] \n]
close $handle
set sources {}
set touched {}
foreach name $names {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "eco_drift: net $name of $::env(NETS) is not in $::env(IN_DB)"
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isOutputSignal]} {
      lappend sources [get_pins [$iterm getName]]
    } elseif {[$net getSigType] eq "CLOCK" || [$inst isBlock]} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          lappend sources [get_pins [$pin getName]]
        } elseif {[$pin isInputSignal]} {
          dict set touched [$pin getName] 1
        }
      }
    } else {
      dict set touched [$iterm getName] 1
    }
  }
  foreach bterm [$net getBTerms] {
    dict set touched [$bterm getName] 1
  }
}
if {[llength $sources]} {
  foreach pin [get_fanout -from $sources -flat -endpoints_only] {
    dict set touched [get_full_name $pin] 1
  }
}
set handle [open $out.touched w]
puts -nonewline $handle [join [dict keys $touched] \n]
close $handle

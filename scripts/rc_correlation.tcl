set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set rc_file $kit(rc_tcl)
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
  set rc_file $::env(LAYER_RC)
}
read_sdc $::env(SDC_FUNC)
set_propagated_clock [all_clocks]
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 4}]

set min_length [expr {[info exists ::env(MIN_LENGTH)] ? $::env(MIN_LENGTH) : 20.0}]
set tolerance [expr {[info exists ::env(TOLERANCE)] ? $::env(TOLERANCE) : 0.10}]
set required [expr {[info exists ::env(REQUIRED_SHARE)] ? $::env(REQUIRED_SHARE) : 0.90}]
set worst_count [expr {[info exists ::env(WORST)] ? $::env(WORST) : 20}]
set out_dir $::env(OUT_DIR)
file mkdir $out_dir

proc fail {message} {
  puts "rc_correlation: FAIL, $message"
  exit 1
}

# nets over the length, from the detailed wires
set lengths_file [file join $out_dir wire_length.txt]
sta::redirect_file_begin /dev/null
report_wire_length -net * -detailed_route -verbose -file $lengths_file
sta::redirect_file_end
set handle [open $lengths_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line tool name length
  if {$tool ne "drt:" || ![string is double -strict $length]} {
    fail "cannot read $lengths_file: $line"
  }
  set routed_length([string map {\\ {}} $name]) $length
}
close $handle

set nets {}
set routed 0
foreach net [get_nets *] {
  set db_net [sta::sta_to_db_net $net]
  if {[$db_net getSigType] in {POWER GROUND} || [$db_net getWire] eq "NULL"} {
    continue
  }
  set name [string map {\\ {}} [$db_net getName]]
  if {![info exists routed_length($name)]} {
    fail "no routed length for net $name"
  }
  incr routed
  if {$routed_length($name) > $min_length} {
    lappend nets [list $net $routed_length($name)]
  }
}
if {$routed == 0} {
  fail "$::env(IN_DB) holds no detailed routing"
}
if {[llength $nets] == 0} {
  fail "no net is longer than $min_length um"
}

# The estimate must follow the routes that the detailed router was given, so
# the guides come from the database or the flow's guide file and the block is
# never routed again here.
if {![grt::have_routes] && [info exists ::env(GUIDES)]} {
  read_guides $::env(GUIDES)
}
if {![grt::have_routes]} {
  fail "$::env(IN_DB) holds no global routes and no guide file was given"
}

# largest driver to load delay of each net, rise or fall
proc wire_delays {nets} {
  # This builds the timing graph. Reading a pin's arrival before it exists
  # crashes this OpenROAD.
  report_worst_slack -max -digits 1
  set delays {}
  foreach item $nets {
    set net [lindex $item 0]
    set drivers [get_pins -quiet -of_objects $net -filter "direction==output"]
    set loads [get_pins -quiet -of_objects $net -filter "direction==input"]
    set ports [get_ports -quiet -of_objects $net]
    if {[llength $drivers] != 1 || $ports ne "" || $loads eq ""} {
      lappend delays {}
      continue
    }
    set start {}
    foreach edge {rise fall} {
      lappend start [get_property $drivers arrival_max_$edge]
    }
    set worst {}
    foreach load $loads {
      foreach edge {rise fall} from $start {
        set arrival [get_property $load arrival_max_$edge]
        # untimed pins give nothing or an infinite arrival
        if {![string is double -strict $from] || ![string is double -strict $arrival]
            || abs($from) > 1e9 || abs($arrival) > 1e9} {
          continue
        }
        set delay [expr {$arrival - $from}]
        if {$worst eq "" || $delay > $worst} {
          set worst $delay
        }
      }
    }
    lappend delays $worst
  }
  return $delays
}

# extracted, from the finishing stage's SPEF or the platform's rules
if {[info exists ::env(SPEF)]} {
  set spef $::env(SPEF)
  set source "SPEF $spef"
} else {
  set rules [file join $kit(platform) rcx_patterns.rules]
  extract_parasitics -ext_model_file $rules
  set spef [file join $out_dir extracted.spef]
  write_spef $spef
  set source "extract_parasitics with $rules"
}
read_spef $spef
set extracted [wire_delays $nets]

estimate_parasitics -global_routing
set estimated [wire_delays $nets]

# nets with one driver and loads, both timed; ports and untimed nets are left out
set rows {}
set skipped 0
foreach item $nets estimate $estimated extract $extracted {
  lassign $item net length
  set name [get_full_name $net]
  if {$estimate eq "" || $extract eq ""} {
    incr skipped
    continue
  }
  if {$extract > 0} {
    set error [expr {($estimate - $extract) / $extract}]
  } elseif {$estimate == $extract} {
    set error 0.0
  } else {
    set error 1e9
  }
  lappend rows [list $name $length $estimate $extract $error]
}
if {[llength $rows] == 0} {
  fail "none of [llength $nets] nets has a timed driver and load"
}
set within 0
foreach row $rows {
  if {abs([lindex $row 4]) <= $tolerance} {
    incr within
  }
}
set share [expr {double($within) / [llength $rows]}]
set verdict [expr {$share >= $required ? "PASS" : "FAIL"}]

set report [file join $out_dir rc_correlation.txt]
set handle [open $report w]
foreach channel [list stdout $handle] {
  puts $channel "database       $::env(IN_DB)"
  puts $channel "extracted      $source"
  puts $channel "estimated      estimate_parasitics -global_routing, layer RC of $rc_file"
  puts $channel [format "nets           %d routed, %d longer than %.0f um, %d compared, %d left out (port, no single driver or untimed)" \
    $routed [llength $nets] $min_length [llength $rows] $skipped]
  puts $channel [format "within %2.0f%%     %d of %d, %.1f%% (at least %.0f%%)" \
    [expr {100 * $tolerance}] $within [llength $rows] [expr {100 * $share}] [expr {100 * $required}]]
  set errors [lsort -real [lmap row $rows {lindex $row 4}]]
  set median [lindex $errors [expr {[llength $errors] / 2}]]
  puts $channel [format "median error   %+.1f%% (estimate against extracted)" [expr {100 * $median}]]
  puts $channel ""
  puts $channel [format "%-48s %9s %9s %9s %8s" "worst nets" "length um" "est ps" "ext ps" "error"]
  set ranked [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 4])}] {*}$row}]]
  foreach row [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign $row - name length estimate extract error
    set shown [expr {abs($error) < 100 ? [format %+7.1f%% [expr {100 * $error}]] : "   none"}]
    puts $channel [format "%-48s %9.1f %9.2f %9.2f %8s" $name $length $estimate $extract $shown]
  }
}
close $handle

set table [open [file join $out_dir rc_correlation_nets.txt] w]
foreach row $rows {
  puts $table [join $row " "]
}
close $table

puts "rc_correlation: $verdict, [format %.1f [expr {100 * $share}]]% of [llength $rows] nets within [format %.0f [expr {100 * $tolerance}]]%"
if {$verdict ne "PASS"} {
  exit 1
}

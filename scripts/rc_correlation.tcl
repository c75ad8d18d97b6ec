set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set rc_file $kit(rc_tcl)
if {[info exists ::env(LAYER_RC)]} {
  source $::env(LAYER_RC)
  set rc_file $::env(LAYER_RC)
}
set_thread_count [expr {[info exists ::env(NUM_CORES)] ? $::env(NUM_CORES) : 3}]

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

# layer values as the estimator holds them
set tech [ord::get_db_tech]
set block [ord::get_db_block]
set dbu [$tech getDbUnitsPerMicron]
set scene [sta::cmd_scene]
set signal_layers {M1 M2 M3 M4 M5 M6 M7}
foreach name $signal_layers {
  set layer [$tech findLayer $name]
  set unit_r($name) [expr {[est::layer_resistance $layer $scene] * 1e-6}]
  set unit_c($name) [expr {[est::layer_capacitance $layer $scene] * 1e9}]
  if {$unit_r($name) <= 0 || $unit_c($name) <= 0} {
    fail "$rc_file gives $name no resistance or capacitance"
  }
  set upper [$layer getUpperLayer]
  if {$name ne "M7"} {
    set cut [$upper getName]
    set via_r($cut) [est::layer_resistance $upper $scene]
    if {$via_r($cut) <= 0} {
      fail "$rc_file gives via $cut no resistance"
    }
  }
}

# global route and detailed route length of each net
if {![grt::have_routes]} {
  fail "$::env(IN_DB) holds no global routes"
}
set lengths_file [file join $out_dir wire_length.txt]
sta::redirect_file_begin /dev/null
report_wire_length -net * -global_route -detailed_route -file $lengths_file
sta::redirect_file_end
set handle [open $lengths_file]
gets $handle
while {[gets $handle line] >= 0} {
  lassign $line tool name length
  if {$tool ni {grt: drt:} || ![string is double -strict $length]} {
    fail "cannot read $lengths_file: $line"
  }
  set name [string map {\\ {}} $name]
  if {$tool eq "grt:"} {
    set global_length($name) $length
  } else {
    set routed_length($name) $length
  }
}
close $handle

# Segments and vias are not merged, so that every resistor stands for exactly
# one wire or via shape and can be given that layer's values.
set rules [file join $kit(platform) rcx_patterns.rules]
extract_parasitics -ext_model_file $rules -max_res 0 -no_merge_via_res

proc via_cut {shape} {
  set via [$shape getTechVia]
  if {$via eq "NULL"} {
    set via [$shape getVia]
  }
  set name [$via getName]
  if {![info exists ::cut_of($name)]} {
    set ::cut_of($name) [[[$via getBottomLayer] getUpperLayer] getName]
  }
  return $::cut_of($name)
}

proc pin_cap {iterm} {
  set master [[$iterm getInst] getMaster]
  set key "[$master getName]/[[$iterm getMTerm] getName]"
  if {![info exists ::pin_cap($key)]} {
    set lib_pin [get_lib_pins -quiet $key]
    set ::pin_cap($key) [expr {$lib_pin eq "" ? 0.0 : [get_property [lindex $lib_pin 0] capacitance]}]
  }
  return $::pin_cap($key)
}

# Elmore delay in ps from the driver node to the slowest load, over one net's
# resistors given as {from to ohm fF}. Half of each resistor's capacitance is
# put at either end, as the global route's estimate builds its network and as
# the extraction writes its SPEF.
proc elmore {root edges node_caps loads} {
  array set cap $node_caps
  foreach edge $edges {
    lassign $edge from to resistance capacitance
    lappend next($from) [list $to $resistance]
    lappend next($to) [list $from $resistance]
    foreach node [list $from $to] {
      set cap($node) [expr {([info exists cap($node)] ? $cap($node) : 0.0) + $capacitance / 2.0}]
    }
  }
  set order [list $root]
  set seen($root) 1
  set parent($root) {}
  for {set i 0} {$i < [llength $order]} {incr i} {
    set node [lindex $order $i]
    foreach item [expr {[info exists next($node)] ? $next($node) : {}}] {
      lassign $item other resistance
      if {[info exists seen($other)]} {
        continue
      }
      set seen($other) 1
      set parent($other) [list $node $resistance]
      lappend order $other
    }
  }
  foreach node [lreverse $order] {
    set down($node) [expr {([info exists down($node)] ? $down($node) : 0.0) + ([info exists cap($node)] ? $cap($node) : 0.0)}]
    if {$parent($node) ne ""} {
      set up [lindex $parent($node) 0]
      set down($up) [expr {([info exists down($up)] ? $down($up) : 0.0) + $down($node)}]
    }
  }
  set delay($root) 0.0
  foreach node [lrange $order 1 end] {
    lassign $parent($node) up resistance
    set delay($node) [expr {$delay($up) + $resistance * $down($node) * 1e-3}]
  }
  set worst {}
  foreach load $loads {
    if {![info exists delay($load)]} {
      return {}
    }
    if {$worst eq "" || $delay($load) > $worst} {
      set worst $delay($load)
    }
  }
  return $worst
}

# both delays of every routed net over the length, and the layer sums
foreach name [concat $signal_layers [array names via_r]] {
  set sum($name,length) 0.0
  set sum($name,resistance) 0.0
  set sum($name,capacitance) 0.0
  set sum($name,count) 0
  set single($name,length) 0.0
  set single($name,resistance) 0.0
  set single($name,capacitance) 0.0
}
set networks [open [file join $out_dir rc_networks.txt] w]
set rows {}
set routed 0
set long 0
set skipped 0
set left_out {}
set joined_nets 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [$net getWire] eq "NULL"} {
    continue
  }
  incr routed
  set name [string map {\\ {}} [$net getName]]
  if {![info exists routed_length($name)]} {
    fail "no routed length for net $name"
  }
  if {$routed_length($name) <= $min_length} {
    continue
  }
  incr long
  set wire [$net getWire]
  set root {}
  set loads {}
  set node_caps {}
  foreach node [$net getCapNodes] {
    set id [$node getId]
    if {[$node isITerm]} {
      set iterm [odb::dbITerm_getITerm $block [$node getNode]]
      if {[$iterm getIoType] eq "OUTPUT"} {
        lappend root $id
      } else {
        lappend loads $id
        lappend node_caps $id [pin_cap $iterm]
      }
    } elseif {[$node isBTerm]} {
      set bterm [odb::dbBTerm_getBTerm $block [$node getNode]]
      if {[$bterm getIoType] eq "INPUT"} {
        lappend root $id
      } else {
        lappend loads $id
        lappend node_caps $id 0.0
      }
    }
  }
  set extracted_edges {}
  set estimated_edges {}
  array unset coordinate
  array unset targets
  array unset starts
  set net_layers {}
  set net_sums {}
  set unknown 0
  foreach rseg [$net getRSegs] {
    set from [[$rseg getSourceCapNode] getId]
    set to [[$rseg getTargetCapNode] getId]
    set resistance [$rseg getResistance 0]
    set capacitance [$rseg getCapacitance 0 1.0]
    lappend extracted_edges [list $from $to $resistance $capacitance]
    set coordinate($to) [$rseg getCoords]
    set targets($to) 1
    lappend starts($from) $to
    set shape_id [$rseg getShapeId]
    if {$shape_id <= 0} {
      incr unknown
      continue
    }
    set shape [$wire getShape $shape_id]
    if {[$shape isVia]} {
      set cut [via_cut $shape]
      lappend estimated_edges [list $from $to $via_r($cut) 0.0]
      set length 0.0
      set layer $cut
    } else {
      set layer [[$shape getTechLayer] getName]
      set length [expr {double([$shape getLength]) / $dbu}]
      lappend estimated_edges [list $from $to [expr {$unit_r($layer) * $length}] [expr {$unit_c($layer) * $length}]]
      dict set net_layers $layer [expr {([dict exists $net_layers $layer] ? [dict get $net_layers $layer] : 0.0) + $length}]
    }
    set sum($layer,length) [expr {$sum($layer,length) + $length}]
    set sum($layer,resistance) [expr {$sum($layer,resistance) + $resistance}]
    set sum($layer,capacitance) [expr {$sum($layer,capacitance) + $capacitance}]
    incr sum($layer,count)
    lappend net_sums [list $layer $length $resistance $capacitance]
  }
  # A branch that starts inside another segment is left open by the
  # extractor. It is tied with no resistance to the nearest node outside it,
  # in both networks alike.
  set joined 0
  foreach start [array names starts] {
    if {[info exists targets($start)] || $start eq $root} {
      continue
    }
    set capnode [odb::dbCapNode_getCapNode $block $start]
    if {![$capnode isInternal]} {
      continue
    }
    set branch [list $start]
    for {set i 0} {$i < [llength $branch]} {incr i} {
      set node [lindex $branch $i]
      if {[info exists starts($node)]} {
        lappend branch {*}$starts($node)
      }
    }
    lassign [$wire getCoord [$capnode getNode]] x y
    set nearest {}
    foreach node [array names coordinate] {
      if {$node in $branch} {
        continue
      }
      lassign $coordinate($node) node_x node_y
      set distance [expr {abs($node_x - $x) + abs($node_y - $y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 1]} {
        set nearest [list $node $distance]
      }
    }
    if {$nearest ne ""} {
      lappend extracted_edges [list [lindex $nearest 0] $start 0.0 0.0]
      lappend estimated_edges [list [lindex $nearest 0] $start 0.0 0.0]
      lappend net_sums [list tie 0.0 0.0 0.0]
      incr joined
    }
  }
  if {$joined > 0} {
    incr joined_nets
  }

  if {[llength $root] != 1 || $loads eq "" || $unknown > 0} {
    incr skipped
    dict incr left_out [expr {$unknown > 0 ? "unknown shape" : "[llength $root] drivers, [llength $loads] loads"}]
    continue
  }
  set extract [elmore $root $extracted_edges $node_caps $loads]
  set estimate [elmore $root $estimated_edges $node_caps $loads]
  if {$extract eq "" || $estimate eq "" || $extract <= 0} {
    incr skipped
    dict incr left_out "load not reached"
    puts $networks "L $name $root [join $node_caps :]"
    foreach edge $extracted_edges item $net_sums {
      puts $networks "E [lrange $edge 0 1] [lrange $item 0 1] [lrange $edge 2 3]"
    }
    continue
  }

  # nets with nearly all their wire on one layer, for the per-um figures
  set wire_length [tcl::mathop::+ 0.0 {*}[dict values $net_layers]]
  dict for {layer length} $net_layers {
    if {$length >= 0.9 * $wire_length} {
      foreach item $net_sums {
        lassign $item part length resistance capacitance
        if {$part eq $layer} {
          set single($layer,length) [expr {$single($layer,length) + $length}]
          set single($layer,resistance) [expr {$single($layer,resistance) + $resistance}]
          set single($layer,capacitance) [expr {$single($layer,capacitance) + $capacitance}]
        }
      }
    }
  }
  puts $networks "N $name $root [join $node_caps :]"
  foreach edge $extracted_edges item $net_sums {
    puts $networks "E [lrange $edge 0 1] [lrange $item 0 1] [lrange $edge 2 3]"
  }
  set global [expr {[info exists global_length($name)] ? $global_length($name) : 0.0}]
  set error [expr {($estimate - $extract) / $extract}]
  lappend rows [list $name $routed_length($name) $global $estimate $extract $error]
}
close $networks
if {$routed == 0} {
  fail "$::env(IN_DB) holds no detailed routing"
}
if {[llength $rows] == 0} {
  fail "none of $long nets over $min_length um has one driver, a load and a complete extraction"
}

set within 0
set global_within 0
foreach row $rows {
  lassign $row name length global estimate extract error
  if {abs($error) <= $tolerance} {
    incr within
  }
  if {abs($global - $length) <= $tolerance * $length} {
    incr global_within
  }
}
set count [llength $rows]
set share [expr {double($within) / $count}]
set verdict [expr {$share >= $required ? "PASS" : "FAIL"}]
proc median {values} {
  set sorted [lsort -real $values]
  return [lindex $sorted [expr {[llength $sorted] / 2}]]
}
set median_error [median [lmap row $rows {lindex $row 5}]]
set median_global [median [lmap row $rows {expr {([lindex $row 2] - [lindex $row 1]) / [lindex $row 1]}}]]

set report [file join $out_dir rc_correlation.txt]
set handle [open $report w]
foreach channel [list stdout $handle] {
  puts $channel "database       $::env(IN_DB)"
  puts $channel "extracted      extract_parasitics -max_res 0 -no_merge_via_res with $rules"
  puts $channel "estimated      layer RC of $rc_file on each net's detailed route"
  puts $channel [format "nets           %d routed, %d longer than %.0f um, %d compared, %d left out (no single driver, no load or incomplete extraction)" \
    $routed $long $min_length $count $skipped]
  puts $channel "open branches  tied on $joined_nets nets"
  dict for {reason number} $left_out {
    puts $channel "left out       $number with $reason"
  }
  puts $channel [format "within %2.0f%%     %d of %d, %.1f%% (at least %.0f%%)" \
    [expr {100 * $tolerance}] $within $count [expr {100 * $share}] [expr {100 * $required}]]
  puts $channel [format "median error   %+.1f%% (estimate against extracted)" [expr {100 * $median_error}]]
  puts $channel [format "global route   %.1f%% of the same nets within %.0f%% of the routed length, median %+.1f%%" \
    [expr {100.0 * $global_within / $count}] [expr {100 * $tolerance}] [expr {100 * $median_global}]]
  puts $channel ""
  puts $channel [format "%-6s %9s %9s %9s %9s %9s" layer "used R" "ext R" "used C" "ext C" "single C"]
  foreach layer $signal_layers {
    if {$sum($layer,length) > 0} {
      set single_c [expr {$single($layer,length) > 0 ? [format %9.4f [expr {$single($layer,capacitance) / $single($layer,length)}]] : "-"}]
      puts $channel [format "%-6s %9.3f %9.3f %9.4f %9.4f %9s" $layer $unit_r($layer) \
        [expr {$sum($layer,resistance) / $sum($layer,length)}] $unit_c($layer) \
        [expr {$sum($layer,capacitance) / $sum($layer,length)}] $single_c]
    }
  }
  puts $channel "(ohm/um and fF/um over the compared nets; single C on nets with 90% of their wire on the layer)"
  foreach cut [lsort [array names via_r]] {
    if {$sum($cut,count) > 0} {
      puts $channel [format "%-6s %9.2f %9.2f ohm, %d vias" $cut $via_r($cut) [expr {$sum($cut,resistance) / $sum($cut,count)}] $sum($cut,count)]
    }
  }
  puts $channel ""
  puts $channel [format "%-48s %9s %9s %9s %9s %8s" "worst nets" "length um" "grt um" "est ps" "ext ps" "error"]
  set ranked [lsort -real -decreasing -index 0 [lmap row $rows {list [expr {abs([lindex $row 5])}] {*}$row}]]
  foreach row [lrange $ranked 0 [expr {$worst_count - 1}]] {
    lassign $row - name length global estimate extract error
    puts $channel [format "%-48s %9.1f %9.1f %9.3f %9.3f %+7.1f%%" $name $length $global $estimate $extract [expr {100 * $error}]]
  }
}
close $handle

set table [open [file join $out_dir rc_correlation_nets.txt] w]
puts $table "net length_um grt_length_um estimated_ps extracted_ps error"
foreach row $rows {
  puts $table [join $row " "]
}
close $table

set table [open [file join $out_dir rc_layers.txt] w]
puts $table "layer length_um resistance_ohm capacitance_ff count single_length_um single_resistance_ohm single_capacitance_ff"
foreach name [concat $signal_layers [lsort [array names via_r]]] {
  puts $table [list $name $sum($name,length) $sum($name,resistance) $sum($name,capacitance) $sum($name,count) \
    $single($name,length) $single($name,resistance) $single($name,capacitance)]
}
close $table

puts "rc_correlation: $verdict, [format %.1f [expr {100 * $share}]]% of $count nets within [format %.0f [expr {100 * $tolerance}]]%"
if {$verdict ne "PASS"} {
  exit 1
}

set mode $::env(ECO_MODE)
set kit_corners [dict get {extract ss clock_slew tt func {ss ff} kept {ss ff} shift {ss ff}} $mode]
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
unset_dont_use $kit(freed)
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]
set spef $::env(ECO_SPEF)

# Extraction rewrites every wire of the block into the order of its RC network, and the router then
# reads them as millions of violations. The ECO session never extracts, and leaves it to a child session.
if {$mode eq "extract"} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $kit(platform)/rcx_patterns.rules
  write_spef $spef
  exit
}

# Clock-pin slew is judged at the typical corner, which the ECO session does not load. A session
# of its own with only that corner lists the drivers of registers' clock pins over the target,
# one a line. Buffer inputs on the tree's trunk are not judged, as sign-off judges registers only.
if {$mode eq "clock_slew"} {
  read_spef -corner tt $spef
  set ::clock_tree_built 1
  read_sdc $::env(SDC_FUNC)
  set drivers {}
  foreach entry [clock_pin_slews $block [register_clock_pins]] {
    if {[lindex $entry 2] > $::env(ECO_CLOCK_SLEW)} {
      lappend drivers [join [lrange $entry 0 1]]
    }
  }
  set handle [open $::env(ECO_CLOCK_DRIVERS) w]
  puts -nonewline $handle [join $drivers \n]
  close $handle
  puts "eco: [llength $drivers] clock nets with register clock pins over $::env(ECO_CLOCK_SLEW) ps at TT"
  exit
}

# Another mode is timed in a session of its own on the database and parasitics that the ECO wrote,
# because constraints read into one session add up. The kept round's func timing is reported the
# same way, since the ECO session holds the last round.
if {$mode ne "func"} {
  foreach corner $kit_corners {
    read_spef -corner $corner $spef
  }
  set ::clock_tree_built 1
  read_sdc $::env(ECO_SDC)
  set title [expr {$mode eq "kept" ? "func" : $mode}]
  stage_report $reports/eco_timing_$mode.txt "after ECO, $title mode, SS and FF, extracted parasitics"
  set handle [open $reports/eco_timing_$mode.txt]
  set text [read $handle]
  close $handle
  set handle [open $reports/eco_timing.txt a]
  puts $handle "\n$text"
  close $handle
  exit
}

set eco_script [file normalize [info script]]
proc extract {database spef corners} {
  exec env ECO_MODE=extract IN_DB=$database ECO_SPEF=$spef [info nameofexecutable] -exit -no_splash \
    -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
  foreach corner $corners {
    read_spef -corner $corner $spef
  }
}

# {corner {setup_wns setup_tns hold_wns}} in ps, then the electrical and endpoint counts
proc figures {} {
  set result {}
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    dict set result $name [list \
      [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] \
      [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  dict set result slew [sta::max_slew_violation_count]
  dict set result capacitance [sta::max_capacitance_violation_count]
  dict set result setup_endpoints [sta::endpoint_violation_count max]
  dict set result hold_endpoints [sta::endpoint_violation_count min]
  return $result
}

proc violations {figures} {
  expr {[dict get $figures setup_endpoints] + [dict get $figures hold_endpoints] + [dict get $figures slew] \
    + [dict get $figures capacitance]}
}

# {instance {master x y orient {pin net ...}}}
proc snapshot {block} {
  set result {}
  foreach inst [$block getInsts] {
    set pins {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        lappend pins [[$iterm getMTerm] getName] [$net getName]
      }
    }
    dict set result [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] $pins]
  }
  return $result
}

# instances that are new or changed since the snapshot, and the nets that they touch or touched
proc changes {block before} {
  set after [snapshot $block]
  set instances {}
  set nets {}
  dict for {name state} $after {
    if {[dict exists $before $name] && [dict get $before $name] eq $state} continue
    lappend instances $name
    foreach {pin net} [lindex $state 4] {
      dict set nets $net 1
    }
    if {[dict exists $before $name]} {
      foreach {pin net} [lindex [dict get $before $name] 4] {
        dict set nets $net 1
      }
    }
  }
  set removed 0
  dict for {name state} $before {
    if {[dict exists $after $name]} continue
    incr removed
    foreach {pin net} [lindex $state 4] {
      dict set nets $net 1
    }
  }
  return [list $instances [dict keys $nets] $removed]
}

proc destroy_wires {block names} {
  set count 0
  foreach name $names {
    set net [$block findNet $name]
    if {$net eq "NULL" || [$net isSpecial]} continue
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr count
    }
  }
  return $count
}

# Boxes in bins of 5 um, for a quick search of the shapes near them: {bin {box ...}}.
proc box_bins {boxes} {
  set bins {}
  foreach box $boxes {
    lassign $box x1 y1 x2 y2
    for {set x [expr {$x1 / 5000}]} {$x <= $x2 / 5000} {incr x} {
      for {set y [expr {$y1 / 5000}]} {$y <= $y2 / 5000} {incr y} {
        dict lappend bins $x,$y $box
      }
    }
  }
  return $bins
}

proc near_box {bins x1 y1 x2 y2} {
  for {set x [expr {$x1 / 5000}]} {$x <= $x2 / 5000} {incr x} {
    for {set y [expr {$y1 / 5000}]} {$y <= $y2 / 5000} {incr y} {
      if {![dict exists $bins $x,$y]} continue
      foreach box [dict get $bins $x,$y] {
        lassign $box left bottom right top
        if {$x1 <= $right && $x2 >= $left && $y1 <= $top && $y2 >= $bottom} {
          return 1
        }
      }
    }
  }
  return 0
}

# Nets that keep their wires are held as special wiring while the round routes, so the router
# treats their shapes as fixed and never rips them up. A net with a shape on M1 to M2 over a new,
# resized or moved cell is routed again instead, because its wire can cover the only access to
# the new pins (run h1: 71 markers left, shorts on M2 over new hold buffers). A held net's guides
# are taken off for the route, because the router checks the guides of special nets against
# their pins and stops (DRT-0218). Returns {net {wire guides}} of every held net, whose wire is
# detached, and the names of the nets released.
proc hold_nets {block names cell_bins} {
  set held {}
  set released {}
  set path [odb::dbWirePath]
  set path_shape [odb::dbWirePathShape]
  set iterator [odb::dbWirePathItr]
  foreach name $names {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire eq "NULL"} continue
    set boxes {}
    set release 0
    $iterator begin $wire
    while {!$release && [$iterator getNextPath $path]} {
      while {[$iterator getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        set box [list [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]]
        if {[$shape isVia]} {
          set point [$path_shape cget -point]
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set low [[$via getBottomLayer] getRoutingLevel]
          lappend boxes [list $via [$point getX] [$point getY]]
        } else {
          set low [[$shape getTechLayer] getRoutingLevel]
          lappend boxes [list [$shape getTechLayer] {*}$box]
        }
        if {$low >= 1 && $low <= 2 && [near_box $cell_bins {*}$box]} {
          set release 1
          break
        }
      }
    }
    if {$release} {
      odb::dbWire_destroy $wire
      lappend released $name
      continue
    }
    set swire [odb::dbSWire_create $net ROUTED]
    foreach box $boxes {
      odb::dbSBox_create $swire {*}$box NONE
    }
    set guides {}
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      lappend guides [list [$guide getLayer] [$guide getViaLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
        [$guide isCongested] [$guide isJumper] [$guide isConnectedToTerm]]
    }
    $net clearGuides
    $wire detach
    $net setSpecial
    dict set held $name [list $wire $guides]
  }
  return [list $held $released]
}

# pin_access reads the whole block into the router afresh, so every route starts from it. The router
# otherwise keeps its own copy of the block between the routes of a session and takes in only some
# edits, and a full route after a held route that had stopped then stalled at 1,521 and 3,247
# markers (release 1.5, run rel7) that sign-off did not find in release 1.5. Access points are
# computed while every net is still a signal net, because the router otherwise finds none on the
# pins of held nets when it writes its result (DRT-0300, run h3).
proc fresh_router {log} {
  tee -file $log [list pin_access -verbose 1]
}

# Nets of every instance on the nets of pins that the router found without an access point
# (DRT-1231), clock nets aside, from its log. Held routes stopped so on the scan enable pin of one
# flop, the same in two builds of one placement (runs rel6a and rel7), while a full route of the
# same block reached that pin.
proc access_nets {block route_log clocks} {
  set handle [open $route_log]
  set pins [regexp -all -inline {DRT-1231\] Pin (\S+)\s+does not have} [read $handle]]
  close $handle
  set names {}
  foreach {line pin} $pins {
    set split [string last / $pin]
    set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
    if {$inst eq "NULL"} continue
    set iterm [$inst findITerm [string range $pin [expr {$split + 1}] end]]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach sink [[$iterm getNet] getITerms] {
      foreach other [[$sink getInst] getITerms] {
        set net [$other getNet]
        if {$net eq "NULL" || [$net isSpecial] || [dict exists $clocks [$net getName]]} continue
        dict set names [$net getName] 1
      }
    }
  }
  return [list [expr {[llength $pins] / 2}] [dict keys $names]]
}

# held nets back to their own wires and guides, or, when released, to their guides alone for the
# router to route them again
proc unhold_nets {block held names release} {
  foreach name $names {
    set net [$block findNet $name]
    foreach swire [$net getSWires] {
      odb::dbSWire_destroy $swire
    }
    $net clearSpecial
    lassign [dict get $held $name] wire guides
    if {$release} {
      odb::dbWire_destroy $wire
    } else {
      $wire attach $net
    }
    foreach guide $guides {
      lassign $guide layer via_layer x1 y1 x2 y2 congested jumper connected
      set box [odb::new_Rect $x1 $y1 $x2 $y2]
      set restored [odb::dbGuide_create $net $layer $via_layer $box $congested]
      odb::delete_Rect $box
      $restored setIsJumper $jumper
      $restored setIsConnectedToTerm $connected
    }
    dict unset held $name
  }
  return $held
}

# held nets with a shape on M1 to M3 within the bins' boxes
proc held_near {block held bins} {
  set names {}
  dict for {name wire} $held {
    foreach swire [[$block findNet $name] getSWires] {
      foreach sbox [$swire getWires] {
        if {[$sbox isVia]} {
          set via [$sbox getTechVia]
          if {$via eq "NULL"} {
            set via [$sbox getBlockVia]
          }
          set level [[$via getBottomLayer] getRoutingLevel]
        } else {
          set level [[$sbox getTechLayer] getRoutingLevel]
        }
        if {$level <= 3 && [near_box $bins [$sbox xMin] [$sbox yMin] [$sbox xMax] [$sbox yMax]]} {
          lappend names $name
          break
        }
      }
    }
  }
  return $names
}

# {net 1} of the nets that the router's markers name, and their boxes in database units
proc marker_nets {path} {
  set nets {}
  set boxes {}
  if {![file exists $path]} {
    return [list $nets $boxes]
  }
  set handle [open $path]
  set units [[[ord::get_db_block] getDb] getDbuPerMicron]
  foreach line [split [read $handle] \n] {
    foreach {match name} [regexp -all -inline {net:(\S+)} $line] {
      dict set nets $name 1
    }
    if {[regexp {bbox = \(([-\d.]+), ([-\d.]+)\) - \(([-\d.]+), ([-\d.]+)\)} $line -> x1 y1 x2 y2]} {
      lappend boxes [lmap value [list $x1 $y1 $x2 $y2] {expr {round($value * $units)}}]
    }
  }
  close $handle
  return [list $nets $boxes]
}

# Nets of the markers that name a net routed in this pass and a held one, from the router's check
# of the restored block: {net 1} of both, and the count of such markers. The router judges held
# wires as special wiring, which has no corner spacing rule against signal wires (run h4).
proc held_markers {path held_names} {
  set held {}
  foreach name $held_names {
    dict set held $name 1
  }
  set nets {}
  set count 0
  set handle [open $path]
  set text [read $handle]
  close $handle
  foreach marker [lrange [split [string map [list "violation type:" \x01] $text] \x01] 1 end] {
    if {![regexp {srcs:([^\n]*)} $marker -> sources]} {
      error "unparsed marker in $path: $marker"
    }
    set names [lsort -unique [lmap {match name} [regexp -all -inline {net:(\S+)} $sources] {set name}]]
    set kept 0
    set routed 0
    foreach name $names {
      if {[dict exists $held $name]} {
        incr kept
      } else {
        incr routed
      }
    }
    if {$kept && $routed} {
      incr count
      foreach name $names {
        dict set nets $name 1
      }
    }
  }
  return [list $nets $count]
}

proc count_markers {path} {
  if {![file exists $path]} {
    return 0
  }
  set markers 0
  set handle [open $path]
  foreach line [split [read $handle] \n] {
    if {[string match "*violation type:*" $line]} {
      incr markers
    }
  }
  close $handle
  return $markers
}

proc summary_lines {label figures instances slvt} {
  set lines {}
  foreach corner {ss ff} {
    lassign [dict get $figures $corner] setup total hold
    lappend lines [format "%-16s %-6s %10.1f %12.1f %10.1f %6d %6d %6d %9d %5.1f" $label $corner $setup $total $hold \
      [dict get $figures setup_endpoints] [dict get $figures hold_endpoints] [dict get $figures slew] $instances \
      [expr {100.0 * $slvt / $instances}]]
  }
  return $lines
}

# the next stronger clock buffer or clock gate, or nothing
proc stronger {master} {
  global kit
  if {[regexp {^ICGx(\d+)_(ASAP7_75t_\w+)$} $master -> drive suffix]} {
    foreach size {2 3 4 5} {
      if {$size > $drive} {
        return ICGx${size}_$suffix
      }
    }
    return ""
  }
  if {![regexp {^BUFx(\d+)} $master -> drive]} {
    return ""
  }
  set sizes {}
  foreach cell $kit(clock_buffers) {
    regexp {^BUFx(\d+)} $cell -> size
    lappend sizes [list $size $cell]
  }
  foreach pair [lsort -integer -index 0 $sizes] {
    if {[lindex $pair 0] > $drive} {
      return [lindex $pair 1]
    }
  }
  return ""
}

# Drivers of registers' clock pins over the slew target at TT get the next stronger cell. A net
# whose driver is already the strongest buffer is limited by its wire, so its registers get a
# buffer of their own at their centroid, while other gates and buffers on the net stay on it.
proc repair_clock_slew {database spef} {
  global kit
  set drivers_file [file rootname $spef].clock_drivers
  exec env ECO_MODE=clock_slew IN_DB=$database ECO_SPEF=$spef ECO_CLOCK_DRIVERS=$drivers_file \
    [info nameofexecutable] -exit -no_splash -threads $::env(NUM_CORES) $::eco_script >@ stdout 2>@ stderr
  set handle [open $drivers_file]
  set lines [split [string trim [read $handle]] \n]
  close $handle
  set block [ord::get_db_block]
  set leaf_buffer [lsearch -inline $kit(clock_buffers) BUFx8_*]
  set registers [register_clock_pins]
  set resized 0
  set added 0
  foreach line $lines {
    if {$line eq ""} continue
    lassign $line name net_name
    set cell [get_cells $name]
    set master [get_name [lindex [get_lib_cells -of_objects $cell] 0]]
    set target [stronger $master]
    if {$target ne ""} {
      replace_cell $cell [lindex [get_lib_cells $target] 0]
      puts "eco: clock driver $name $master -> $target"
      incr resized
      continue
    }
    if {![string match BUF* $master]} {
      puts "eco: no stronger cell for clock driver $name ($master)"
      continue
    }
    set net [$block findNet $net_name]
    set loads {}
    set x 0
    set y 0
    foreach iterm [$net getITerms] {
      if {![dict exists $registers [$iterm getName]]} continue
      lappend loads [get_pins [$iterm getName]]
      lassign [$iterm getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
    }
    set units [[$block getDb] getDbuPerMicron]
    set location [list [expr {double($x) / [llength $loads] / $units}] [expr {double($y) / [llength $loads] / $units}]]
    insert_buffer -buffer_cell [lindex [get_lib_cells $leaf_buffer] 0] -net [get_nets $net_name] -load_pins $loads \
      -location $location -buffer_name clock_slew_buffer_$added -net_name clock_slew_net_$added
    puts "eco: clock leaf $net_name of $name ($master): $leaf_buffer at $location for [llength $loads] loads"
    incr added
  }
  return [expr {$resized + $added}]
}

# Loads over the slew target on the extracted wires get a buffer of their own at their centroid,
# one for each net. repair_design times nets by wire load (EST-0027), so it misses the slew that a
# routed wire's resistance adds: in run rel8, 14 scan enable pins of one 81-pin net reached
# 0.326 ns at FF some 19 um from its BUFx24, whose own pin saw 54 ps. The loads of clock nets are
# left to the clock slew repair.
proc repair_wire_slew {block round} {
  set clocks {}
  foreach name [clock_nets $block] {
    dict set clocks $name 1
  }
  set target [expr {[sta::max_slew_check_limit] * (1 - $::env(ECO_SLEW_MARGIN) / 100.0)}]
  set loads {}
  foreach pin [get_pins -hierarchical *] {
    if {[get_property $pin direction] ne "input" || [get_property $pin slew_max] <= $target} continue
    set net [get_nets -of_objects $pin]
    if {$net eq "" || [dict exists $clocks [get_full_name $net]]} continue
    dict lappend loads [get_full_name $net] $pin
  }
  set buffer [lindex [get_lib_cells BUFx6f_ASAP7_75t_L] 0]
  set units [[$block getDb] getDbuPerMicron]
  set count 0
  dict for {name pins} $loads {
    set x 0
    set y 0
    set worst 0
    foreach pin $pins {
      lassign [[sta::sta_to_db_pin $pin] getAvgXY] found load_x load_y
      incr x $load_x
      incr y $load_y
      set worst [expr {max($worst, [get_property $pin slew_max])}]
    }
    set location [list [expr {double($x) / [llength $pins] / $units}] [expr {double($y) / [llength $pins] / $units}]]
    insert_buffer -buffer_cell $buffer -net [get_nets $name] -load_pins $pins -location $location \
      -buffer_name wire_slew_buffer_${round}_$count -net_name wire_slew_net_${round}_$count
    puts [format "eco: wire slew on %s, %d loads up to %.1f ps, buffer at (%.2f, %.2f)" $name [llength $pins] $worst \
      {*}$location]
    incr count
  }
  return $count
}

proc check_slvt_cap {block} {
  global kit
  lassign [slvt_count $block] slvt instances
  if {100.0 * $slvt / $instances > $kit(slvt_cap_pct)} {
    error [format "SLVT on %d of %d instances (%.1f%%), over the cap of %.1f%%" $slvt $instances \
      [expr {100.0 * $slvt / $instances}] $kit(slvt_cap_pct)]
  }
}

# {pin {setup hold}} in ps of every register data pin and output port, worst over the loaded corners;
# unconstrained pins read as infinite and are left out
proc endpoint_slacks {} {
  sta::worst_slack_cmd max
  set result {}
  foreach pin [concat [all_registers -data_pins] [all_outputs]] {
    set setup [get_property $pin slack_max]
    set hold [get_property $pin slack_min]
    if {[string is double -strict $setup] && [string is double -strict $hold] && abs($setup) < 1e6 && abs($hold) < 1e6} {
      dict set result [get_full_name $pin] [list $setup $hold]
    }
  }
  return $result
}

# Endpoints that a round touched: those in the fan-out of a net whose pins changed, the data
# pins of changed registers, and the endpoints launched or captured by registers on a changed
# clock net.
proc touched_endpoints {block nets} {
  set sources {}
  set touched {}
  foreach name $nets {
    set net [$block findNet $name]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        lappend sources [get_pins [$iterm getName]]
      } elseif {[$net getSigType] eq "CLOCK" || [$inst isBlock]} {
        foreach output [$inst getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend sources [get_pins [$output getName]]
          }
        }
        foreach input [$inst getITerms] {
          if {[$input isInputSignal]} {
            dict set touched [$input getName] 1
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
  return $touched
}

# change of setup and hold slack over the endpoints that a round did not touch: their count, the
# largest change with its endpoint, and for each kind the count over 3 ps and the 99th percentile
proc drift {before after touched} {
  set untouched 0
  set worst {setup {0.0 ""} hold {0.0 ""}}
  set changes {setup {} hold {}}
  dict for {pin slacks} $after {
    if {[dict exists $touched $pin] || ![dict exists $before $pin]} continue
    incr untouched
    foreach kind {setup hold} old [dict get $before $pin] new $slacks {
      set change [expr {$new - $old}]
      dict lappend changes $kind [expr {abs($change)}]
      if {abs($change) > abs([lindex [dict get $worst $kind] 0])} {
        dict set worst $kind [list $change $pin]
      }
    }
  }
  set spread {}
  foreach kind {setup hold} {
    set sizes [lsort -real -decreasing [dict get $changes $kind]]
    set over 0
    foreach size $sizes {
      if {$size <= 3.0} break
      incr over
    }
    set percentile [expr {[llength $sizes] ? [lindex $sizes [expr {[llength $sizes] / 100}]] : 0.0}]
    dict set spread $kind [list $over $percentile]
  }
  return [list $untouched $worst $spread]
}

check_slvt_cap $block
set started [clock seconds]
set log {}
lappend log [format "%-16s %-6s %10s %12s %10s %6s %6s %6s %9s %5s" stage corner setup_wns setup_tns hold_wns \
  setup hold slew instances slvt%]

# parasitics of the routed database
extract $::env(IN_DB) $spef $kit_corners
set ::clock_tree_built 1
read_sdc $::env(SDC_FUNC)
stage_report $reports/eco_before.txt "before ECO, func mode, SS and FF, extracted parasitics"
set figures [figures]
lassign [slvt_count $block] slvt instances
lappend log {*}[summary_lines "routed" $figures $instances $slvt]
set markers_before [count_markers $reports/route_drc.rpt]

# Each round's database and parasitics are kept, and the round with the fewest violations is
# the stage's result, because a round's full route can leave more than it found.
proc round_file {round extension} {
  return [file rootname $::env(OUT_DB)]_round$round.$extension
}
file copy -force $::env(IN_DB) [round_file 0 odb]
file copy -force $spef [round_file 0 spef]
set best_round 0
set best_violations [violations $figures]
set round_figures [dict create 0 $figures]
set markers $markers_before
set round_markers [dict create 0 $markers_before]

set rounds_done 0
set rounds {}
set drifts {}
for {set round 1} {$round <= $::env(ECO_ROUNDS)} {incr round} {
  if {![violations $figures]} break
  set round_started [clock seconds]
  set before [snapshot $block]
  set slacks_before [endpoint_slacks]
  set database [expr {$round == 1 ? $::env(IN_DB) : $::env(OUT_DB)}]
  global_route -start_incremental
  set clock_drivers [repair_clock_slew $database $spef]

  # electrical repair, with the scan enable free, because sign-off judges the slew of its constant net too
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  set wire_slew_buffers [repair_wire_slew $block $round]
  repair_design -slew_margin $::env(ECO_SLEW_MARGIN) -cap_margin $::env(ECO_CAP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]

  # Repair may use SLVT only while the block stays 2% of its instances below the cap, because the
  # resizer knows no cap and is checked only when it is done.
  lassign [slvt_count $block] slvt instances
  set slvt_barred [expr {100.0 * ($slvt + $instances / 50) / $instances > $kit(slvt_cap_pct)}]
  if {$slvt_barred} {
    set_dont_use [get_lib_cells *_SL]
  }

  # setup at SS
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS)

  # hold at SS and FF, shift paths too, as at global route
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports test_mode]
  # Hold buffers keep a small setup reserve, because on the first two-round build they took shared
  # nets of setup paths down to zero and the route then lost 38 ps. A reserve of 20 ps left 10,154
  # endpoints under the hold margin, so setup is repaired once more after them instead, by sizing
  # and buffering, without removing the hold buffers.
  repair_timing -hold -hold_margin $::env(ECO_HOLD_MARGIN) -setup_margin $::env(ECO_HOLD_SETUP_MARGIN)
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports test_mode]
  repair_timing -setup -setup_margin $::env(ECO_SETUP_MARGIN) -repair_tns $::env(ECO_REPAIR_TNS) -skip_buffer_removal
  if {$slvt_barred} {
    unset_dont_use [get_lib_cells *_SL]
    set_dont_use $kit(dont_use)
    unset_dont_use $kit(freed)
  }
  check_slvt_cap $block

  # legalize new and resized cells only
  set repaired {}
  foreach name [lindex [changes $block $before] 0] {
    dict set repaired $name 1
  }
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $repaired [$inst getName]]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose

  # wires of every net whose pins changed or moved are routed again
  lassign [changes $block $before] changed nets removed
  set added 0
  set resized 0
  foreach name $changed {
    if {![dict exists $before $name]} {
      incr added
    } elseif {[lindex [dict get $before $name] 0] ne [[[$block findInst $name] getMaster] getName]} {
      incr resized
    }
  }
  set destroyed [destroy_wires $block $nets]
  global_route -end_incremental -congestion_report_file $reports/eco_congestion.rpt

  # With ECO_HELD_ROUTE set, every other net keeps its wires.
  set drc_report $reports/eco_route_drc.rpt
  set markers 1
  set held_count 0
  set route_kind "every signal net"
  if {$::env(ECO_HELD_ROUTE)} {
    # Every other net keeps its wires, held as fixed special wiring, because a full route moved
    # untouched endpoints by up to 63 ps on release 1.3, most of it on the DFE channel's hops, whose
    # coupling follows their neighbours' tracks (runs/eco.rst, Held nets).
    set cell_boxes {}
    foreach name $changed {
      set inst [$block findInst $name]
      set state [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
      if {[dict exists $before $name] && [lrange [dict get $before $name] 0 3] eq $state} continue
      set box [$inst getBBox]
      lappend cell_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
    set kept {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && [$net getWire] ne "NULL"} {
        lappend kept [$net getName]
      }
    }
    fresh_router $reports/eco_route_${round}_access.log
    lassign [hold_nets $block $kept [box_bins $cell_boxes]] held released
    set held_count [dict size $held]
    set released_count [llength $released]
    puts "eco: $destroyed touched nets to route, $held_count nets held, $released_count released over new or moved cells"
    set clocks {}
    foreach name [clock_nets $block] {
      dict set clocks $name 1
    }
    set checks 0
    set check_markers 0
    set access_retries 0
    while 1 {
      # Each attempt but the last stops after a few passes, because on held wires the router's later
      # passes stalled at the same markers while its memory grew to 37 GB (run h1). Markers left release
      # the held nets that they name and those with a shape on M1 to M3 near them, within 0.5 um after
      # the first attempt and four times as far after each further one, and the nets that they name lose
      # their wires. The last attempt runs every pass of the router, because one short on M2 over a new
      # BUFx16f stayed through the first passes of four attempts with up to 8 um released (run h3).
      # A pin without an access point stops the route. The block is then restored, the nets of every
      # instance on that pin's net are routed again as well, and the route starts over from a fresh
      # router, at most ECO_ACCESS_RETRIES times.
      set markers -1
      for {set attempt 1} {$attempt <= $::env(ECO_ROUTE_ATTEMPTS)} {incr attempt} {
        set route_log $reports/eco_route_${round}_[expr {$checks + 1}]_$attempt[expr {$access_retries ? "_$access_retries" : ""}].log
        set passes [expr {$attempt < $::env(ECO_ROUTE_ATTEMPTS) ? $::env(ECO_ROUTE_PASSES) : 64}]
        if {[catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter $passes]} \
            message]} {
          puts "eco: route attempt $attempt failed: $message"
          set markers -1
          if {$access_retries == $::env(ECO_ACCESS_RETRIES)} break
          set held [unhold_nets $block $held [dict keys $held] 0]
          lassign [access_nets $block $route_log $clocks] pins names
          if {!$pins} break
          incr access_retries
          set again [destroy_wires $block $names]
          incr released_count $again
          set kept {}
          foreach net [$block getNets] {
            if {![$net isSpecial] && [$net getWire] ne "NULL"} {
              lappend kept [$net getName]
            }
          }
          fresh_router $reports/eco_route_${round}_access_$access_retries.log
          lassign [hold_nets $block $kept [box_bins $cell_boxes]] held released
          incr released_count [llength $released]
          puts "eco: $pins pins without access, wires of $again nets on their instances destroyed,\
            [dict size $held] nets held, route started again"
          set attempt 0
          continue
        }
        set markers [count_markers $drc_report]
        if {!$markers || $attempt == $::env(ECO_ROUTE_ATTEMPTS)} break
        lassign [marker_nets $drc_report] marker_names marker_boxes
        set halo [expr {500 * 4 ** ($attempt - 1)}]
        set grown {}
        foreach box $marker_boxes {
          lassign $box x1 y1 x2 y2
          lappend grown [list [expr {$x1 - $halo}] [expr {$y1 - $halo}] [expr {$x2 + $halo}] [expr {$y2 + $halo}]]
        }
        set release [held_near $block $held [box_bins $grown]]
        set routed {}
        foreach name [dict keys $marker_names] {
          if {[dict exists $held $name]} {
            lappend release $name
          } else {
            lappend routed $name
          }
        }
        set release [lsort -unique $release]
        set held [unhold_nets $block $held $release 1]
        incr released_count [llength $release]
        puts "eco: route attempt $attempt left $markers markers, [llength $release] held nets released within\
          [expr {$halo / 1000.0}] um, wires of [destroy_wires $block $routed] routed nets destroyed"
      }
      set held_names [dict keys $held]
      set held [unhold_nets $block $held $held_names 0]
      if {$markers != 0} break

      # The router's check of the restored block, every net a signal net again. Markers between a
      # routed and a held net cost both their wires, and the pass is routed again with every other
      # net held. The check runs on a fresh router, because the router's own copy still holds the
      # held nets as special wiring, which has no corner spacing rule against signal wires: run rel8
      # passed its check so and sign-off found 3 corner spacing markers on M4, which a check of the
      # same database in a session of its own reports.
      incr checks
      fresh_router $reports/eco_check_${round}_${checks}_access.log
      set check_report $reports/eco_check_${round}_$checks.rpt
      set die [$block getDieArea]
      tee -file $reports/eco_check_${round}_$checks.log \
        [list drt::check_drc -box [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] -output_file $check_report -marker_name eco_check]
      odb::dbMarkerCategory_destroy [$block findMarkerCategory eco_check]
      lassign [held_markers $check_report $held_names] check_nets check_markers
      puts "eco: check $checks found $check_markers markers between routed and held nets"
      if {!$check_markers} break
      if {$checks == $::env(ECO_ROUTE_CHECKS)} {
        set markers $check_markers
        break
      }
      set again [destroy_wires $block [dict keys $check_nets]]
      incr released_count $again
      puts "eco: wires of $again nets destroyed after check $checks"
      set kept {}
      foreach net [$block getNets] {
        if {![$net isSpecial] && [$net getWire] ne "NULL"} {
          lappend kept [$net getName]
        }
      }
      fresh_router $reports/eco_route_${round}_access_check_$checks.log
      set held [lindex [hold_nets $block $kept {}] 0]
    }
    set rerouted [expr {$destroyed + $released_count}]
    set route_kind "touched nets, $checks checks, $access_retries restarts"
  }

  # Otherwise, or when the held route does not end clean, every signal net is routed again from its
  # guides, with the clock wires that repair did not touch kept. A pin without an access point
  # (DRT-1231) then gets the wires of its instance's nets destroyed, clock nets included, and the
  # route runs again. The third attempt routes the clock nets again too.
  if {$markers != 0} {
    if {$::env(ECO_HELD_ROUTE)} {
      set route_kind "every signal net after [expr {$markers < 0 ? "a failed route" : "$markers markers"}]"
    }
    set clocks {}
    foreach name [clock_nets $block] {
      dict set clocks $name 1
    }
    set signal_nets {}
    foreach net [$block getNets] {
      if {![$net isSpecial] && ![dict exists $clocks [$net getName]]} {
        lappend signal_nets [$net getName]
      }
    }
    set rerouted [destroy_wires $block $signal_nets]
    set held_count 0
    puts "eco: wires of $rerouted nets destroyed, $route_kind"
    for {set attempt 1} {1} {incr attempt} {
      set route_log $reports/eco_route_${round}_full_$attempt.log
      fresh_router $reports/eco_route_${round}_access_full_$attempt.log
      # The router keeps the last pass limit that it was given, so the full route names its own.
      if {![catch {tee -file $route_log [list detailed_route -output_drc $drc_report -verbose 1 -no_pin_access -droute_end_iter 64]} \
          message]} break
      set handle [open $route_log]
      set pins [regexp -all -inline {DRT-1231\] Pin (\S+)\s+does not have} [read $handle]]
      close $handle
      if {$attempt == 3 || ![llength $pins]} {
        error "ECO route failed: $message"
      }
      set nets {}
      foreach {line pin} $pins {
        set split [string last / $pin]
        set inst [$block findInst [string range $pin 0 [expr {$split - 1}]]]
        if {$inst eq "NULL"} {
          error "ECO route failed: $message on $pin"
        }
        foreach iterm [$inst getITerms] {
          if {[$iterm getNet] ne "NULL"} {
            lappend nets [[$iterm getNet] getName]
          }
        }
      }
      if {$attempt == 2} {
        lappend nets {*}[dict keys $clocks]
      }
      puts "eco: route attempt $attempt failed on [expr {[llength $pins] / 2}] pins, wires of [destroy_wires $block $nets] nets destroyed"
    }
  }
  set markers [count_markers $drc_report]


  # parasitics and timing of the round
  write_db $::env(OUT_DB)
  extract $::env(OUT_DB) $spef $kit_corners
  set previous [violations $figures]
  set figures [figures]
  lassign [slvt_count $block] slvt instances
  lappend log {*}[summary_lines "round $round" $figures $instances $slvt]
  lassign [drift $slacks_before [endpoint_slacks] [touched_endpoints $block [lindex [changes $block $before] 1]]] \
    untouched worst spread
  lassign [dict get $worst setup] setup_drift setup_pin
  lassign [dict get $worst hold] hold_drift hold_pin
  lassign [dict get $spread setup] setup_over setup_percentile
  lassign [dict get $spread hold] hold_over hold_percentile
  lappend drifts [format "round %d: %d endpoints untouched, setup moved at most %+.1f ps (%s), hold %+.1f ps (%s)" \
    $round $untouched $setup_drift $setup_pin $hold_drift $hold_pin]
  lappend drifts [format "round %d: moved over 3 ps, setup %d and hold %d endpoints; 99th percentile of the move, setup %.1f ps and hold %.1f ps" \
    $round $setup_over $hold_over $setup_percentile $hold_percentile]
  lappend rounds [format "round %d: %d cells added (%d for wire slew), %d resized (%d clock drivers or leaves), %d removed, %d changed in all, %d nets touched, %d nets routed again (%s), %d nets held, %d route attempts, %d router markers, %.1f min" \
    $round $added $wire_slew_buffers $resized $clock_drivers $removed [llength $changed] $destroyed $rerouted $route_kind $held_count $attempt $markers \
    [expr {([clock seconds] - $round_started) / 60.0}]]
  set rounds_done $round
  file copy -force $::env(OUT_DB) [round_file $round odb]
  file copy -force $spef [round_file $round spef]
  dict set round_markers $round $markers
  dict set round_figures $round $figures
  if {[violations $figures] < $best_violations} {
    set best_round $round
    set best_violations [violations $figures]
  }
  if {[violations $figures] >= $previous} break
}

# the kept round's database and parasitics become the stage's
file copy -force [round_file $best_round odb] $::env(OUT_DB)
file copy -force [round_file $best_round spef] $spef
for {set round 0} {$round <= $rounds_done} {incr round} {
  file delete [round_file $round odb] [round_file $round spef]
}

set handle [open $reports/eco_timing.txt w]
puts $handle "ECO rounds $rounds_done, [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
if {$rounds_done} {
  puts $handle [join $rounds \n]
}
if {$best_round} {
  puts $handle "round $best_round kept, router markers [dict get $round_markers $best_round] after it, $markers_before after detailed route"
} else {
  puts $handle "no round left fewer violations, the routed database is written unchanged"
}
foreach line $drifts {
  puts $handle $line
}
set kept [dict get $round_figures $best_round]
set misses [list [dict get $kept setup_endpoints] setup [dict get $kept hold_endpoints] hold [dict get $kept slew] slew \
  [dict get $kept capacitance] capacitance [dict get $round_markers $best_round] "router markers"]
if {[violations $kept] || [dict get $round_markers $best_round]} {
  set parts {}
  foreach {count kind} $misses {
    if {$count} {
      lappend parts "$count $kind"
    }
  }
  puts $handle "verdict: misses left, [join $parts {, }]"
} else {
  puts $handle "verdict: no setup, hold, slew or capacitance miss on the stage's own extraction and no router marker"
}
puts $handle "\n[join $log \n]"
close $handle

# final timing of the kept round, func mode; the shift session appends its own
exec env ECO_MODE=kept IN_DB=$::env(OUT_DB) ECO_SPEF=$spef ECO_SDC=$::env(SDC_FUNC) [info nameofexecutable] -exit \
  -no_splash -threads $::env(NUM_CORES) $eco_script >@ stdout 2>@ stderr

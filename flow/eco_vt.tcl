set mode $::env(VT_MODE)
set kit_corners [dict get {clock tt func {ss ff} shift {ss ff}} $mode]
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
unset_dont_use $kit(freed)
source $::env(FLOW_DIR)/report.tcl
set reports $::env(REPORTS_DIR)
set block [ord::get_db_block]

# The kit's three threshold flavours of a cell share one footprint, pins and obstructions, and
# differ only in their implant layers. A swap therefore leaves every wire and its extraction as
# they are, and this stage works on the ECO's parasitics without a route.
foreach corner $kit_corners {
  read_spef -corner $corner $::env(ECO_SPEF)
}
set ::clock_tree_built 1
set flavours {R L SL}

# the same cell in another flavour, nearest first
proc flavours_of {master direction} {
  global flavours
  if {![regexp {^(.*_ASAP7_75t_)(SL|L|R)$} $master -> base flavour]} {
    return {}
  }
  set index [lsearch $flavours $flavour]
  if {$direction eq "faster"} {
    set names [lrange $flavours [expr {$index + 1}] end]
  } else {
    set names [lreverse [lrange $flavours 0 [expr {$index - 1}]]]
  }
  set cells {}
  foreach name $names {
    set cell [get_lib_cells -quiet $base$name]
    if {[llength $cell]} {
      lappend cells [lindex $cell 0]
    }
  }
  return $cells
}

proc master_of {inst} {
  return [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
}

# Clock-pin slew is judged at TT in a session of its own. The driver of a clock net with a
# register's clock pin over the target gets its fastest flavour, and the database is written back.
if {$mode eq "clock"} {
  read_sdc $::env(SDC_FUNC)
  set swapped 0
  set over 0
  foreach entry [clock_pin_slews $block [register_clock_pins]] {
    lassign $entry name net worst
    if {$worst <= $::env(VT_CLOCK_SLEW)} continue
    incr over
    set inst [get_cells $name]
    set master [master_of $inst]
    set faster [lindex [flavours_of $master faster] end]
    if {$faster eq ""} {
      puts "vt: clock net $net at [format %.1f $worst] ps, driver $name ($master) has no faster flavour"
      continue
    }
    replace_cell $inst $faster
    puts "vt: clock net $net at [format %.1f $worst] ps, driver $name $master -> [get_name $faster]"
    incr swapped
  }
  set worst 0
  foreach entry [clock_pin_slews $block [register_clock_pins]] {
    set worst [expr {max($worst, [lindex $entry 2])}]
  }
  puts "vt: $over clock nets over $::env(VT_CLOCK_SLEW) ps at TT, $swapped drivers swapped, worst clock pin [format %.1f $worst] ps"
  write_db $::env(OUT_DB)
  exit
}

# Another mode is timed in a session of its own on the swapped database.
if {$mode eq "shift"} {
  read_sdc $::env(VT_SDC)
  stage_report $reports/vt_timing_shift.txt "after threshold swaps, shift mode, SS and FF, extracted parasitics"
  exit
}

read_sdc $::env(SDC_FUNC)
set setup_target $::env(VT_SETUP_MARGIN)
set hold_target $::env(VT_HOLD_MARGIN)

# Latches, clock gates, memories and the drivers of clock nets keep their flavour, and so do
# registers of clk_ring, whose scan hops into clk_core are timed in shift mode only.
set kept {}
foreach name [clock_nets $block] {
  foreach iterm [[$block findNet $name] getITerms] {
    if {[[$iterm getMTerm] getIoType] eq "OUTPUT"} {
      dict set kept [[$iterm getInst] getName] 1
    }
  }
}

proc swappable {inst} {
  global kept
  if {[dict exists $kept [get_name $inst]]} {
    return 0
  }
  set master [master_of $inst]
  if {[regexp {^(DLL|DHL|ICG|fake)} $master]} {
    return 0
  }
  if {[regexp {^(DFF|SDF)} $master]} {
    set clocks [get_property [get_pins -of_objects $inst -filter "name == CLK"] clocks]
    return [expr {[llength $clocks] == 1 && [get_name [lindex $clocks 0]] eq "clk_core"}]
  }
  return 1
}

# The clock net of a register, with its driver, when it clocks registers alone. Its driver's
# flavour moves the clock of those registers only.
proc leaf_of {register} {
  set clock_pin [get_pins -quiet -of_objects $register -filter "name == CLK"]
  if {![llength $clock_pin]} {
    return {}
  }
  set net [get_nets -of_objects $clock_pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $driver] != 1} {
    return {}
  }
  set registers {}
  foreach load [get_pins -of_objects $net -filter "direction == input"] {
    set inst [get_cells -of_objects $load]
    if {![regexp {^(DFF|SDF)} [master_of $inst]]} {
      return {}
    }
    lappend registers $inst
  }
  return [list [get_cells -of_objects $driver] $registers]
}

# {instance direction pins clock_pins} for every stage of a path that may be swapped: the
# combinational stages and registers in the pass's direction, and in a setup pass also the
# capturing register's clock driver, slower, and the launching register's, faster
proc path_stages {path_end delay} {
  # the path is read out before any query that may update timing and so free it
  set pins {}
  foreach point [get_property $path_end points] {
    lappend pins [get_property $point pin]
  }
  set endpoint [get_property $path_end endpoint]
  set direction [expr {$delay eq "max" ? "faster" : "slower"}]
  set stages {}
  foreach pin $pins {
    if {[catch {get_cells -of_objects $pin} inst] || ![llength $inst]} continue
    if {[get_property $pin direction] eq "output" && [swappable $inst]} {
      lappend stages [list $inst $direction [watched_pins $inst] {}]
    }
  }
  set capture {}
  if {![catch {get_cells -of_objects $endpoint} capture] && [llength $capture] && [swappable $capture]} {
    lappend stages [list $capture $direction [watched_pins $capture] {}]
  }
  if {$delay ne "max"} {
    return $stages
  }
  set launch {}
  catch {get_cells -of_objects [lindex $pins 0]} launch
  foreach {register leaf_direction} [list $capture slower $launch faster] {
    if {![llength $register] || [catch {leaf_of $register} leaf] || ![llength $leaf]} continue
    lassign $leaf driver registers
    set data {}
    set clocks {}
    foreach inst $registers {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq "CLK"} {
          lappend clocks $pin
        } else {
          lappend data $pin
        }
      }
    }
    set on_port 0
    foreach pin $clocks {
      if {[dict exists $::port_clock_pins [get_full_name $pin]]} {
        set on_port 1
      }
    }
    if {!$on_port} {
      lappend stages [list $driver $leaf_direction $data $clocks]
    }
  }
  return $stages
}

# pins whose checks a swap can move: the cell's own data pins and the drivers of its inputs,
# whose load changes with the flavour
proc watched_pins {inst} {
  set pins {}
  foreach pin [get_pins -of_objects $inst] {
    if {[get_name $pin] eq "CLK"} continue
    lappend pins $pin
    if {[get_property $pin direction] eq "input"} {
      foreach driver [get_pins -quiet -of_objects [get_nets -quiet -of_objects $pin] -filter "direction == output"] {
        lappend pins $driver
      }
    }
  }
  return $pins
}

proc slacks_of {pins} {
  set result {}
  foreach pin $pins {
    lappend result [get_property $pin slack_max] [get_property $pin slack_min]
  }
  return $result
}

# every watched pin keeps each check above its margin, or no worse than it was
proc still_met {pins before} {
  global setup_target hold_target
  foreach pin $pins {max min} $before {
    foreach property {slack_max slack_min} was [list $max $min] floor [list $setup_target $hold_target] {
      if {$was eq ""} continue
      if {[get_property $pin $property] < min($was, $floor) - 0.05} {
        return 0
      }
    }
  }
  return 1
}

proc worst_slew {pins} {
  set worst 0
  foreach pin $pins {
    set worst [expr {max($worst, [get_property $pin slew_max])}]
  }
  return $worst
}

proc worst_path {endpoint delay} {
  return [lindex [find_timing_paths -to $endpoint -path_delay $delay -group_path_count 1 -endpoint_path_count 1] 0]
}

# One swap an endpoint a pass, the one that gains the endpoint most while every watched pin
# keeps its checks. A slower clock driver must also keep its registers' clock slew at SS, which
# lies above TT's, under the clock target.
proc swap_pass {delay} {
  global setup_target hold_target
  if {$delay eq "max"} {
    lassign [list slack_max $setup_target] own target
  } else {
    lassign [list slack_min $hold_target] own target
  }
  # path ends lapse once a cell changes, so their endpoints are taken first
  set endpoints {}
  foreach path_end [find_timing_paths -path_delay $delay -group_path_count 2000 -endpoint_path_count 1 -slack_max $target] {
    lappend endpoints [get_property $path_end endpoint]
  }
  set swaps 0
  foreach endpoint $endpoints {
    set start [get_property $endpoint $own]
    if {$start >= $target} continue
    set best {}
    set best_slack $start
    foreach stage [path_stages [worst_path $endpoint $delay] $delay] {
      lassign $stage inst direction pins clocks
      set original [lindex [get_lib_cells -of_objects $inst] 0]
      set before [slacks_of $pins]
      foreach cell [flavours_of [get_name $original] $direction] {
        replace_cell $inst $cell
        set slack [get_property $endpoint $own]
        if {$slack > $best_slack + 0.1 && [still_met $pins $before]
            && (![llength $clocks] || (($direction eq "faster" || [worst_slew $clocks] <= $::env(VT_CLOCK_SLEW))
              && [in_window $clocks]))} {
          set best [list $inst $cell]
          set best_slack $slack
        }
      }
      replace_cell $inst $original
    }
    if {[llength $best]} {
      lassign $best inst cell
      puts [format "vt: %s %s -> %s for %s, %.1f -> %.1f ps" $delay [get_name $inst] [get_name $cell] \
        [get_full_name $endpoint] $start $best_slack]
      replace_cell $inst $cell
      incr swaps
    }
  }
  return [list [llength $endpoints] $swaps]
}

# arrival in ps of each register clock pin of clk_core, the memories aside
proc register_arrivals {} {
  set result {}
  dict for {pin arrival} [clock_arrivals clk_core] {
    if {![string match fake* [master_of [get_cells -of_objects [get_pins $pin]]]]} {
      dict set result $pin $arrival
    }
  }
  return $result
}

# the window of the given width that leaves the fewest registers outside, where every register
# below it has a leaf with a slower flavour and every register above one with a faster flavour,
# as {low high outside}, or an error
proc skew_window {arrivals width} {
  set values [dict values $arrivals]
  set low_limit [expr {[tcl::mathfunc::max {*}$values] - $width}]
  set high_limit [expr {[tcl::mathfunc::min {*}$values] + $width}]
  set tail {}
  dict for {pin arrival} $arrivals {
    if {$arrival >= $low_limit && $arrival <= $high_limit} continue
    set leaf {}
    catch {leaf_of [get_cells -of_objects [get_pins $pin]]} leaf
    set slower [expr {[llength $leaf] && [llength [flavours_of [master_of [lindex $leaf 0]] slower]]}]
    set faster [expr {[llength $leaf] && [llength [flavours_of [master_of [lindex $leaf 0]] faster]]}]
    lappend tail [list $arrival $slower $faster]
  }
  set best {}
  foreach low [concat [lmap entry $tail {lindex $entry 0}] $low_limit] {
    if {$low > $low_limit} continue
    set outside 0
    set reachable 1
    foreach entry $tail {
      lassign $entry arrival slower faster
      if {$arrival < $low} {
        incr outside
        set reachable [expr {$reachable && $slower}]
      } elseif {$arrival > $low + $width} {
        incr outside
        set reachable [expr {$reachable && $faster}]
      }
    }
    if {$reachable && (![llength $best] || $outside < [lindex $best 2])} {
      set best [list $low [expr {$low + $width}] $outside]
    }
  }
  if {![llength $best]} {
    error "no window of $width ps that swaps can reach"
  }
  return $best
}

# leaves with registers outside the window, as {driver {direction registers}}, or an error
# when a register has no leaf of its own or its leaf no flavour in the direction needed
proc outside_leaves {arrivals window} {
  lassign $window low high
  set leaves {}
  dict for {pin arrival} $arrivals {
    if {$arrival >= $low && $arrival <= $high} continue
    set register [get_cells -of_objects [get_pins $pin]]
    if {[catch {leaf_of $register} leaf] || ![llength $leaf]} {
      error [format "%s at %.1f ps has no leaf of its own" $pin $arrival]
    }
    set direction [expr {$arrival > $high ? "faster" : "slower"}]
    set driver [lindex $leaf 0]
    if {![llength [flavours_of [master_of $driver] $direction]]} {
      error "leaf [get_full_name $driver] ([master_of $driver]) has no $direction flavour"
    }
    dict set leaves [get_full_name $driver] [list $direction [lindex $leaf 1]]
  }
  return $leaves
}

# every clock pin arrives inside the window, or no window is set
proc in_window {clocks} {
  global window
  if {![llength $window]} {
    return 1
  }
  sta::worst_slack_cmd max
  lassign $window low high
  foreach pin $clocks {
    set arrival [clock_arrival [get_full_name $pin]]
    if {$arrival < $low - 0.05 || $arrival > $high + 0.05} {
      return 0
    }
  }
  return 1
}

proc skew_line {label arrivals} {
  set values [dict values $arrivals]
  set low [tcl::mathfunc::min {*}$values]
  set high [tcl::mathfunc::max {*}$values]
  return [format "%-12s registers %.1f to %.1f ps, skew %.1f ps" $label $low $high [expr {$high - $low}]]
}

# The leaf tree leaves a few leaves at either end of the routed arrivals. A leaf whose registers
# lie outside the window that holds the most registers gets the nearest flavour that brings every
# one of them inside, while their data pins keep their checks.
proc skew_pass {leaves} {
  set swaps 0
  dict for {name entry} $leaves {
    lassign $entry direction registers
    set driver [get_cells $name]
    set data {}
    set clocks {}
    foreach inst $registers {
      foreach pin [get_pins -of_objects $inst] {
        if {[get_name $pin] eq "CLK"} {
          lappend clocks $pin
        } else {
          lappend data $pin
        }
      }
    }
    set original [lindex [get_lib_cells -of_objects $driver] 0]
    set before [slacks_of $data]
    set chosen ""
    foreach cell [flavours_of [get_name $original] $direction] {
      replace_cell $driver $cell
      if {[in_window $clocks] && [still_met $data $before] && [worst_slew $clocks] <= $::env(VT_CLOCK_SLEW)} {
        set chosen $cell
        break
      }
    }
    if {$chosen eq ""} {
      replace_cell $driver $original
      puts "vt: skew leaf $name ([get_name $original]) has no flavour that brings its [llength $clocks] registers inside"
      continue
    }
    puts "vt: skew leaf $name [get_name $original] -> [get_name $chosen], [llength $clocks] registers $direction"
    incr swaps
  }
  return $swaps
}

# Worst slacks come from a path search, because a scene's worst slack read straight after the
# hold passes was stale (-509.5 ps where a new session read -0.9 ps).
proc figures_line {label} {
  set setup [get_property [lindex [find_timing_paths -path_delay max -group_path_count 1 -sort_by_slack] 0] slack]
  set hold [get_property [lindex [find_timing_paths -path_delay min -group_path_count 1 -sort_by_slack] 0] slack]
  lassign [slvt_count [ord::get_db_block]] slvt instances
  return [format "%-12s setup %7.1f (%3d) hold %6.1f (%3d) slvt %.1f%%" $label $setup [sta::endpoint_violation_count max] \
    $hold [sta::endpoint_violation_count min] [expr {100.0 * $slvt / $instances}]]
}

# Registers on the ports keep their clock, since sign-off holds them near their mean arrival.
set port_clock_pins {}
dict for {edge pins} [port_registers clk_core $::env(SKEW_PORTS)] {
  set port_clock_pins [dict merge $port_clock_pins $pins]
}

set started [clock seconds]
set log [list [figures_line "before"]]
puts [lindex $log end]

set arrivals [register_arrivals]
lappend log [skew_line "before" $arrivals]
set window {}
set span [expr {[tcl::mathfunc::max {*}[dict values $arrivals]] - [tcl::mathfunc::min {*}[dict values $arrivals]]}]
if {$span > $::env(VT_REGISTER_SKEW)} {
  if {[catch {skew_window $arrivals $::env(VT_REGISTER_SKEW)} candidate]} {
    lappend log "skew pass    $candidate"
  } else {
    set window [lrange $candidate 0 1]
    set leaves [outside_leaves $arrivals $window]
    set swaps [skew_pass $leaves]
    set arrivals [register_arrivals]
    lappend log "[skew_line "skew pass" $arrivals], window [format {%.1f to %.1f} {*}$window] ps,\
      [lindex $candidate 2] registers outside on [dict size $leaves] leaves, $swaps swaps"
  }
  puts [lindex $log end]
}

foreach delay {max min max} {
  for {set pass 1} {$pass <= $::env(VT_PASSES)} {incr pass} {
    lassign [swap_pass $delay] ends swaps
    lappend log "[figures_line "$delay pass $pass"] $ends endpoints under target, $swaps swaps"
    puts [lindex $log end]
    if {!$swaps} break
  }
}

lappend log [skew_line "after" [register_arrivals]]

lassign [slvt_count [ord::get_db_block]] slvt instances
if {100.0 * $slvt / $instances > $kit(slvt_cap_pct)} {
  error [format "SLVT on %.1f%% of instances, over the cap of %.1f%%" [expr {100.0 * $slvt / $instances}] $kit(slvt_cap_pct)]
}
write_db $::env(OUT_DB)
stage_report $reports/vt_timing.txt "after threshold swaps, func mode, SS and FF, extracted parasitics"
set handle [open $reports/vt_timing.txt]
set text [read $handle]
close $handle
set handle [open $reports/vt_timing.txt w]
puts $handle "threshold swaps, [format %.1f [expr {([clock seconds] - $started) / 60.0}]] min"
puts $handle "[join $log \n]\n"
puts $handle $text
close $handle

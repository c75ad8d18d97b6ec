proc stage_report {path title} {
  global kit
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set instances 0
  set slvt 0
  set area 0.0
  # filler and decap cells are left out of the count and the area
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    set name [$master getName]
    if {[string match FILLER* $name] || [string match DECAP* $name]} continue
    incr instances
    if {[string match *_SL $name]} {
      incr slvt
    }
    set area [expr {$area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  }
  set core [$block getCoreArea]
  set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
  set handle [open $path w]
  puts $handle $title
  puts $handle "instances $instances, SLVT [format %.1f [expr {100.0 * $slvt / $instances}]]% (cap $kit(slvt_cap_pct)%)"
  puts $handle "area [format %.0f $area] um2 of [format %.0f $core_area] um2 core, [format %.1f [expr {100 * $area / $core_area}]]%"
  puts $handle [format "%-8s %12s %12s %12s" corner setup_wns_ps setup_tns_ps hold_wns_ps]
  foreach name [sta::scenes] {
    set scene [sta::find_scene $name]
    puts $handle [format "%-8s %12.1f %12.1f %12.1f" $name [expr {[sta::worst_slack_scene $scene max] * 1e12}] \
      [expr {[sta::total_negative_slack_scene_cmd $scene max] * 1e12}] [expr {[sta::worst_slack_scene $scene min] * 1e12}]]
  }
  puts $handle "max slew violations [sta::max_slew_violation_count]"
  puts $handle "max capacitance violations [sta::max_capacitance_violation_count]"
  close $handle
  report_checks -path_delay max -group_path_count 5 -sort_by_slack -fields {slew cap fanout} -digits 1 >> $path
  report_checks -path_delay min -group_path_count 5 -sort_by_slack -digits 1 >> $path
}

# Latest rising clock arrival at a pin in ps, at the slow corner in a session of several. Data tags are
# skipped, because a clock gate also passes its enable's data arrival on to the pins it clocks.
proc clock_arrival {name} {
  set vertex [lindex [[sta::find_pin $name] vertices] 0]
  set latest ""
  set paths [$vertex path_iterator rise max]
  while {[$paths has_next]} {
    set path [$paths next]
    if {[string match "*(clock prop*" [$path tag]] && ($latest eq "" || [$path arrival] > $latest)} {
      set latest [$path arrival]
    }
  }
  $paths finish
  if {$latest eq ""} {
    error "no propagated clock arrives at $name"
  }
  return [expr {$latest * 1e12}]
}

proc clock_arrivals {clock} {
  sta::worst_slack_cmd max
  set arrival {}
  foreach pin [all_registers -clock $clock -clock_pins] {
    set name [get_full_name $pin]
    dict set arrival $name [clock_arrival $name]
  }
  if {![dict size $arrival]} {
    error "no register of $clock"
  }
  return $arrival
}

# {edge {clock pin arrival}} of the registers next to the ports
proc port_registers {clock ports} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set arrival [clock_arrivals $clock]
  set edges {}
  foreach port [get_ports $ports] {
    set box [[$block findBTerm [get_full_name $port]] getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    set distances [list [list W $x] [list E [expr {[$die xMax] - $x}]] [list S $y] [list N [expr {[$die yMax] - $y}]]]
    set edge [lindex [lsort -integer -index 1 $distances] 0 0]
    if {[get_property $port direction] eq "input"} {
      set pins [get_fanout -from $port -flat -endpoints_only]
    } else {
      set pins [get_fanin -to $port -flat -startpoints_only]
    }
    foreach pin $pins {
      foreach candidate [get_pins -of_objects [get_cells -of_objects $pin]] {
        set name [get_full_name $candidate]
        if {[dict exists $arrival $name]} {
          dict set edges $edge $name [dict get $arrival $name]
        }
      }
    }
  }
  if {![dict size $edges]} {
    error "no $clock register on the ports $ports"
  }
  return $edges
}

proc mean {values} {
  set total 0.0
  foreach value $values {
    set total [expr {$total + $value}]
  }
  return [expr {$total / [llength $values]}]
}

proc clock_report {path clock ports} {
  set block [ord::get_db_block]
  set values [dict values [clock_arrivals $clock]]

  set buffers 0
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "CLOCK"
          && [string match BUF* [[$inst getMaster] getName]]} {
        incr buffers
      }
    }
  }

  set handle [open $path w]
  puts $handle "clock $clock, [llength $values] registers, [format %.1f [mean $values]] ps mean insertion"
  puts $handle "insertion [format {%.1f to %.1f} [tcl::mathfunc::min {*}$values] [tcl::mathfunc::max {*}$values]] ps,\
    skew [format %.1f [expr {[tcl::mathfunc::max {*}$values] - [tcl::mathfunc::min {*}$values]}]] ps"
  puts $handle "clock buffers (all clocks) $buffers"

  # port registers by edge
  set edges [port_registers $clock $ports]
  set all {}
  dict for {edge registers} $edges {
    lappend all {*}[dict values $registers]
  }
  set overall [mean $all]
  puts $handle "port registers [llength $all], mean arrival [format %.1f $overall] ps"
  puts $handle [format "%-5s %9s %9s %9s %9s %12s" edge registers min_ps mean_ps max_ps from_mean_ps]
  foreach edge {W E N S} {
    if {![dict exists $edges $edge]} continue
    set values [dict values [dict get $edges $edge]]
    set low [tcl::mathfunc::min {*}$values]
    set high [tcl::mathfunc::max {*}$values]
    puts $handle [format "%-5s %9d %9.1f %9.1f %9.1f %12.1f" $edge [llength $values] $low [mean $values] \
      $high [expr {max($high - $overall, $overall - $low)}]]
  }
  close $handle
  report_clock_skew -digits 1 >> $path
}

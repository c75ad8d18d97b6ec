set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# the clock port behind a flop, and the first clock gate on the way to it
proc clock_source {net} {
  set gate free
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [list [[lindex [$net getBTerms] 0] getName] $gate]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return {}
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      if {$gate eq "free"} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      if {$gate eq "free" && [string match clock_leaf_* [$driver getName]]} {
        set gate [$driver getName]
      }
      set net [[$driver findITerm A] getNet]
    } else {
      return {}
    }
  }
  return {}
}

# buffers and ties that drove a net nobody reads any more
proc remove_unloaded {net} {
  if {[llength [$net getBTerms]] > 0} {
    return 0
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      return 0
    }
    lappend drivers [$iterm getInst]
  }
  set removed 0
  odb::dbNet_destroy $net
  foreach driver $drivers {
    if {![regexp {^(BUF|TIE)} [[$driver getMaster] getName]]} {
      continue
    }
    set inputs {}
    foreach iterm [$driver getITerms] {
      if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
        lappend inputs [$iterm getNet]
      }
    }
    odb::dbInst_destroy $driver
    incr removed
    foreach input $inputs {
      incr removed [remove_unloaded $input]
    }
  }
  return $removed
}

proc scan_port {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "scan_stitch: no port $name"
  }
  return $bterm
}

# scan flops by clock and clock-gate group, with their placed centres
set ring_groups {}
set groups {}
set core_count 0
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
  switch -- $clock {
    clk_ring { dict lappend ring_groups $gate [list $inst $x $y] }
    clk_core {
      dict lappend groups $gate [list $inst $x $y]
      incr core_count
    }
    default { error "scan_stitch: [$inst getName] is clocked by '$clock'" }
  }
}
set ring_count 0
dict for {gate entries} $ring_groups {
  incr ring_count [llength $entries]
}
set total [expr {$ring_count + $core_count}]
if {$total < $chain_count} {
  error "scan_stitch: only $total scan flops"
}

# balanced lengths
set sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend sizes [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
}
if {$ring_count > [lindex $sizes 0] - 2} {
  error "scan_stitch: $ring_count clk_ring flops do not fit one chain"
}

# flops in columns of this width, up one column and down the next
set column [expr {10 * [$block getDefUnits]}]
proc snake {entries column} {
  set columns {}
  foreach entry $entries {
    dict lappend columns [expr {[lindex $entry 1] / $column}] $entry
  }
  set order {}
  set up 1
  foreach key [lsort -integer [dict keys $columns]] {
    if {$up} {
      lappend order {*}[lsort -integer -index 2 [dict get $columns $key]]
    } else {
      lappend order {*}[lsort -integer -decreasing -index 2 [dict get $columns $key]]
    }
    set up [expr {!$up}]
  }
  return $order
}

set ring {}
foreach gate [lsort [dict keys $ring_groups]] {
  lappend ring {*}[snake [dict get $ring_groups $gate] $column]
}

# A shift hop between two clock-gate groups sees the difference of their branch delays as skew,
# so each group's flops are kept together and the groups are laid end to end by location.
set centres {}
dict for {gate entries} $groups {
  set sum_x 0.0
  set sum_y 0.0
  foreach entry $entries {
    set sum_x [expr {$sum_x + [lindex $entry 1]}]
    set sum_y [expr {$sum_y + [lindex $entry 2]}]
  }
  set count [llength $entries]
  lappend centres [list $gate [expr {int($sum_x / $count)}] [expr {int($sum_y / $count)}] $count]
}
set stripe_size [expr {double($core_count) / $chain_count}]
set stripes {}
set placed 0
foreach centre [lsort -integer -index 1 $centres] {
  dict lappend stripes [expr {min($chain_count - 1, int(($placed + [lindex $centre 3] / 2) / $stripe_size))}] $centre
  incr placed [lindex $centre 3]
}
set core {}
set up 1
foreach stripe [lsort -integer [dict keys $stripes]] {
  set members [lsort -integer -index 2 [dict get $stripes $stripe]]
  if {!$up} {
    set members [lreverse $members]
  }
  foreach centre $members {
    lappend core {*}[snake [dict get $groups [lindex $centre 0]] $column]
  }
  set up [expr {!$up}]
}

# chains cut from that order
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set length [lindex $sizes $i]
  if {$i == 0} {
    set length [expr {$length - $ring_count}]
  }
  set chain [lrange $core $start [expr {$start + $length - 1}]]
  incr start $length
  # the westmost chain picks up the clk_ring flops after its first flop, so that both its ports see clk_core flops
  if {$i == 0} {
    set chain [concat [lrange $chain 0 0] $ring [lrange $chain 1 end]]
  }
  lappend chains $chain
}

# scan inputs in order along the south edge, the westmost first
set pins {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend pins [list $i [[[scan_port "scan_in\[$i\]"] getBBox] xMin]]
}
set pins [lsort -integer -index 1 $pins]

set report [open $::env(CHAINS) w]
puts $report "# chain position instance clock; every flop inverts from SI to QN, the lockup latch does not"
set lockups 0
set removed 0
set crossings 0
for {set i 0} {$i < $chain_count} {incr i} {
  set index [lindex $pins $i 0]
  set chain [lindex $chains $i]

  set scan_in [scan_port "scan_in\[$index\]"]
  set net [$scan_in getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "scan_in\[$index\]"]
    $scan_in connect $net
  }

  set position 0
  set previous ""
  foreach entry $chain {
    set inst [lindex $entry 0]
    lassign [clock_source [[$inst findITerm CLK] getNet]] clock gate
    if {$previous ne "" && $previous_clock eq $clock && $previous_gate ne $gate} {
      incr crossings
    }
    # into clk_ring the shift is timed as one synchronous clock and needs no latch
    if {$previous ne "" && $previous_clock eq "clk_ring" && $clock eq "clk_core"} {
      # a latch open while clk_ring is low holds the last clk_ring bit across the core edge
      set latch [odb::dbInst_create $block [$db findMaster $kit(lockup_latch)] "scan_lockup_$index"]
      $latch setLocation {*}[$previous getLocation]
      $latch setPlacementStatus PLACED
      [$latch findITerm D] connect $net
      [$latch findITerm CLK] connect [[$previous findITerm CLK] getNet]
      set net [odb::dbNet_create $block "scan_lockup_${index}_q"]
      [$latch findITerm Q] connect $net
      puts $report "$index $position scan_lockup_$index $previous_clock latch"
      incr position
      incr lockups
    }
    [$inst findITerm SI] connect $net
    set net [[$inst findITerm QN] getNet]
    if {$net eq "NULL"} {
      set net [odb::dbNet_create $block "scan_q_[$inst getName]"]
      [$inst findITerm QN] connect $net
    }
    puts $report "$index $position [$inst getName] $clock"
    incr position
    set previous $inst
    set previous_clock $clock
    set previous_gate $gate
  }

  # the RTL ties scan_out low until now
  set scan_out [scan_port "scan_out\[$index\]"]
  set old [$scan_out getNet]
  if {$old ne "NULL"} {
    $scan_out disconnect
    incr removed [remove_unloaded $old]
  }
  $scan_out connect $net
  puts "scan_stitch: chain $index from scan_in\[$index\] to scan_out\[$index\], [llength $chain] flops"
}
close $report
global_connect
puts "scan_stitch: $total flops on $chain_count chains, $lockups lockup latches, $crossings hops between clock-gate groups,\
  $removed tie and buffer cells removed"

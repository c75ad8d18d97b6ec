set block [ord::get_db_block]
set db [ord::get_db]
set chain_count 8

# the clock port behind a flop, through clock gates and buffers
proc clock_port {net} {
  for {set depth 0} {$depth < 32} {incr depth} {
    if {[llength [$net getBTerms]] > 0} {
      return [[lindex [$net getBTerms] 0] getName]
    }
    set driver NULL
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "NULL"} {
      return ""
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return ""
    }
  }
  return ""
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

# scan flops by clock, with their placed centres
set ring {}
set core {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2}]
  set y [expr {([$box yMin] + [$box yMax]) / 2}]
  set clock [clock_port [[$inst findITerm CLK] getNet]]
  switch -- $clock {
    clk_ring { lappend ring [list $inst $x $y] }
    clk_core { lappend core [list $inst $x $y] }
    default { error "scan_stitch: [$inst getName] is clocked by '$clock'" }
  }
}
set total [expr {[llength $ring] + [llength $core]}]
if {$total < $chain_count} {
  error "scan_stitch: only $total scan flops"
}

# balanced lengths
set sizes {}
for {set i 0} {$i < $chain_count} {incr i} {
  lappend sizes [expr {$total / $chain_count + ($i < $total % $chain_count ? 1 : 0)}]
}
if {[llength $ring] > [lindex $sizes 0] - 2} {
  error "scan_stitch: [llength $ring] clk_ring flops do not fit one chain"
}
set ring [lsort -integer -index 2 [lsort -integer -index 1 $ring]]
set core [lsort -integer -index 1 $core]

# each chain takes a stripe of the core flops, up its west half and down its east half, so both ends lie south
set chains {}
set start 0
for {set i 0} {$i < $chain_count} {incr i} {
  set stripe_size [lindex $sizes $i]
  if {$i == 0} {
    set stripe_size [expr {$stripe_size - [llength $ring]}]
  }
  set stripe [lrange $core $start [expr {$start + $stripe_size - 1}]]
  incr start $stripe_size
  set half [expr {[llength $stripe] / 2}]
  set up [lsort -integer -index 2 [lrange $stripe 0 [expr {$half - 1}]]]
  set down [lsort -integer -decreasing -index 2 [lrange $stripe $half end]]
  set chain [concat $up $down]
  # the westmost chain picks up the clk_ring flops near its south end, so that both its ports see clk_core flops
  if {$i == 0} {
    set chain [concat [lrange $chain 0 end-1] $ring [lrange $chain end end]]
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
    set clock [clock_port [[$inst findITerm CLK] getNet]]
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
puts "scan_stitch: $total flops on $chain_count chains, $lockups lockup latches, $removed tie and buffer cells removed"

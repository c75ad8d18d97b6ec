set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc spc_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "cts: no cell $name"
  }
  return $master
}

# memory clock gates
# every macro clock pin must come from the clock gate of its wrapper
set memories {}
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set gate ""
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} continue
    lappend clock_pins [[$iterm getMTerm] getName]
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        set gate [$driver getInst]
      }
    }
  }
  if {$gate eq ""} {
    error "cts: no clock gate drives the clock pins of [$inst getName]"
  }
  lappend memories [list $inst $gate $clock_pins]
  lappend memory_gates [$gate getName]
}
puts "cts: [llength $memories] memory clock gates"

# root nets of both clocks
set roots {}
foreach clock {clk_core clk_ring} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "cts: no net on port $clock"
  }
  dict set roots $clock [$bterm getNet]
}

# The memory gates are taken off the tree while it is built, and hung on it afterwards
# with the lead that their memories need.
set memory_gate_master [find_master $::env(MEMORY_GATE_CELL)]
foreach memory $memories {
  lassign $memory macro gate clock_pins
  set gate_clock [$gate findITerm CLK]
  if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
    error "cts: clock gate [$gate getName] has no connected CLK pin"
  }
  $gate_clock disconnect

  # the macro clock pins load the gate with 25 fF each, which an ICGx1 drives in some 370 ps at SS
  $gate swapMaster $memory_gate_master

  # gate beside the macro clock pin, in the routing gap
  set pin [[$macro findITerm [lindex $clock_pins 0]] getBBox]
  set box [$macro getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [$memory_gate_master getWidth]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 2 * $dbu - $width}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}

# Leaf drivers go back to their matched cells, because placement repair may have sized them
# for their enables. They were made at global placement (flow/spc/clock_leaves.tcl).
set leaf_gate_master [find_master $::env(CLOCK_LEAF_GATE)]
set leaf_buffer_master [find_master $::env(CLOCK_LEAF_BUFFER)]
set leaf_drivers {}
foreach inst [$block getInsts] {
  if {[string match ICG* [[$inst getMaster] getName]] && [$inst getName] ni $memory_gates} {
    $inst swapMaster $leaf_gate_master
    lappend leaf_drivers $inst
  } elseif {[string match clock_leaf_* [$inst getName]]} {
    $inst swapMaster $leaf_buffer_master
    lappend leaf_drivers $inst
  }
}
foreach driver $leaf_drivers {
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  if {[$input getNet] eq "NULL" || [$input getNet] ni [dict values $roots]} {
    error "cts: leaf driver [$driver getName] is not fed from a clock port"
  }
}
puts "cts: [llength $leaf_drivers] leaf drivers"

# Leaf drivers and memory gates are legalized with every other cell locked, because the builder
# keys its sinks by location and drops one of two at the same point.
set fixed {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && ![string match ICG* [[$inst getMaster] getName]]
      && ![string match clock_leaf_* [$inst getName]]} {
    $inst setPlacementStatus LOCKED
    lappend fixed $inst
  }
}
detailed_placement
foreach inst $fixed {
  $inst setPlacementStatus PLACED
}

# One tree for each clock from its port to the leaf drivers. The nets below the leaf drivers
# are not listed, so the builder leaves them as they are.
# non-default rules stay off the root nets to avoid ODB-0445 in the repair that follows
clock_tree_synthesis \
  -clk_nets [lmap net [dict values $roots] {$net getName}] \
  -buf_list $kit(clock_buffers) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -apply_ndr none

foreach driver $leaf_drivers {
  set input [$driver findITerm [expr {[string match ICG* [[$driver getMaster] getName]] ? "CLK" : "A"}]]
  if {[$input getNet] eq "NULL"} {
    error "cts: the tree left leaf driver [$driver getName] without a clock"
  }
}

set_propagated_clock [all_clocks]
estimate_parasitics -placement

# taps: outputs of the clk_core tree's buffers above the leaf drivers
set taps {}
set frontier [list [dict get $roots clk_core]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]] || [string match clock_leaf_* [$inst getName]]} continue
      foreach output [output_nets $inst] {
        lappend taps [$inst findITerm Y]
        lappend next $output
      }
    }
  }
  set frontier $next
}
puts "cts: [llength $taps] buffer outputs on the clk_core tree above the leaves"

proc tap_arrival {tap} {
  return [clock_arrival "[[$tap getInst] getName]/[[$tap getMTerm] getName]"]
}

# each memory gate starts on a buffer of its own at the nearest tap
set tap_master [find_master $::env(CLOCK_TAP_BUFFER)]
set index 0
foreach memory $memories {
  set gate [lindex $memory 1]
  lassign [spc_center $gate] gate_x gate_y
  set nearest [lindex [lsort -real -index 1 [lmap tap $taps {
    lassign [spc_center [$tap getInst]] tap_x tap_y
    list $tap [expr {abs($tap_x - $gate_x) + abs($tap_y - $gate_y)}]
  }]] 0 0]
  set buffer [odb::dbInst_create $block $tap_master clock_tap_buffer_$index]
  set net [odb::dbNet_create $block clock_tap_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  [$buffer findITerm A] connect [$nearest getNet]
  $buffer setLocation {*}[[$nearest getInst] getLocation]
  $buffer setPlacementStatus PLACED
  [$gate findITerm CLK] connect $net
  set chain($index) {}
  incr index
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# Leaf trim: a clk_core leaf whose registers arrive more than CLOCK_LEAF_TOLERANCE ps off the
# mean of all registers takes a faster or slower cell, in steps of some 5 ps at a leaf's load.
# The lists run from slow to fast and start at the matched cells.
set gate_steps {ICGx3_ASAP7_75t_R ICGx2_ASAP7_75t_L ICGx3_ASAP7_75t_L ICGx4_ASAP7_75t_L ICGx3_ASAP7_75t_SL ICGx4_ASAP7_75t_SL}
set buffer_steps {BUFx3_ASAP7_75t_R BUFx4f_ASAP7_75t_R BUFx3_ASAP7_75t_L BUFx4f_ASAP7_75t_L BUFx3_ASAP7_75t_SL BUFx4f_ASAP7_75t_SL}
set memory_registers {}
foreach gate $memory_gates {
  foreach iterm [[[[$block findInst $gate] findITerm GCLK] getNet] getITerms] {
    dict set memory_registers [$iterm getName] 1
  }
}
for {set round 1} {$round <= 3} {incr round} {
  estimate_parasitics -placement
  set sums {}
  set total 0.0
  set count 0
  dict for {pin arrival} [clock_arrivals clk_core] {
    set iterm [sta::sta_to_db_pin [sta::find_pin $pin]]
    if {[dict exists $memory_registers [$iterm getName]]} continue
    set driver [[[$iterm getNet] getFirstOutput] getInst]
    dict lappend sums [$driver getName] $arrival
    set total [expr {$total + $arrival}]
    incr count
  }
  set mean [expr {$total / $count}]
  set moved 0
  dict for {name arrivals} $sums {
    set driver [$block findInst $name]
    set master [[$driver getMaster] getName]
    set steps [expr {[string match ICG* $master] ? $gate_steps : $buffer_steps}]
    set index [lsearch -exact $steps $master]
    if {$index < 0} continue
    set offset [expr {[mean $arrivals] - $mean}]
    if {abs($offset) <= $::env(CLOCK_LEAF_TOLERANCE)} continue
    set step [expr {max(-2, min(2, round($offset / 5.0)))}]
    set index [expr {max(0, min([llength $steps] - 1, $index + $step))}]
    if {[lindex $steps $index] ne $master} {
      $driver swapMaster [find_master [lindex $steps $index]]
      incr moved
    }
  }
  puts [format "cts: leaf trim round %d, registers at %.1f ps mean, %d leaf drivers changed" $round $mean $moved]
}
estimate_parasitics -placement

# Memories are clocked MEMORY_CLOCK_LEAD ps ahead of the flops that drive their inputs, so that
# the memory hold time needs no buffers. Each memory gate hangs on a buffer of its own at the tap
# that comes closest, with up to four more stages spread along the way to the gate.
set arrivals {}
dict for {group registers} [clock_groups clk_core] {
  set arrivals [dict merge $arrivals $registers]
}
set branches {}
foreach memory $memories {
  lassign $memory macro gate clock_pins
  set name [$macro getName]
  set inputs {}
  foreach pin [get_pins -of_objects [sta::find_instance $name] -filter "direction == input"] {
    if {[get_property $pin lib_pin_name] ni $clock_pins} {
      lappend inputs $pin
    }
  }
  set drivers {}
  foreach pin [get_fanin -to $inputs -flat -startpoints_only] {
    if {[get_property $pin is_register_clock]} {
      lappend drivers [get_full_name $pin]
    }
  }
  if {![llength $drivers]} {
    error "cts: no register drives the inputs of $name"
  }
  set driver_arrival [mean [lmap pin $drivers {dict get $arrivals $pin}]]
  lappend branches [dict create macro $macro gate $gate pin $name/[lindex $clock_pins 0] drivers $drivers \
    aim [expr {$driver_arrival - $::env(MEMORY_CLOCK_LEAD)}] delay 60.0]
}

# The wire from a tap buffer to its gate is estimated on M5 (0.019 kohm and 0.20 fF a um)
# behind a BUFx12f, because its delay grows with the square of that distance.
proc branch_wire {length} {
  return [expr {0.05 * $length + 0.69 * 0.5 * 0.019 * 0.20 * $length * $length}]
}

# a stage every 60 um of a branch keeps its wires short for the clock slew
proc least_stages {length} {
  return [expr {max(0, int(ceil($length / 60.0)) - 1)}]
}

proc branch_delay {length stages} {
  return [expr {$stages * 20.0 + [branch_wire [expr {$length / ($stages + 1)}]]}]
}


proc set_stages {index gate count} {
  global block tap_master chain
  set buffer [$block findInst clock_tap_buffer_$index]
  lassign [$buffer getLocation] start_x start_y
  lassign [$gate getLocation] end_x end_y
  foreach stage $chain($index) {
    set net [[$stage findITerm Y] getNet]
    odb::dbInst_destroy $stage
    odb::dbNet_destroy $net
  }
  set chain($index) {}
  set clock [$gate findITerm CLK]
  $clock disconnect
  set net [[$buffer findITerm Y] getNet]
  for {set stage 1} {$stage <= $count} {incr stage} {
    set inst [odb::dbInst_create $block $tap_master clock_tap_buffer_${index}_$stage]
    [$inst findITerm A] connect $net
    set net [odb::dbNet_create $block clock_tap_${index}_$stage]
    $net setSigType CLOCK
    [$inst findITerm Y] connect $net
    $inst setLocation [expr {$start_x + ($end_x - $start_x) * $stage / ($count + 1)}] \
      [expr {$start_y + ($end_y - $start_y) * $stage / ($count + 1)}]
    $inst setPlacementStatus PLACED
    lappend chain($index) $inst
  }
  $clock connect $net
}

# Each round measures the delay from tap to memory beyond the estimated wire and stages, and
# the next round corrects the choice with it.
set rounds 5
for {set round 1} {$round <= $rounds} {incr round} {
  set updated {}
  set index 0
  foreach branch $branches {
    set gate [dict get $branch gate]
    set buffer [$block findInst clock_tap_buffer_$index]
    lassign [spc_center $gate] gate_x gate_y
    set input [$buffer findITerm A]
    if {[$input getNet] ne "NULL"} {
      set tap [[$input getNet] getFirstOutput]
      lassign [spc_center [$tap getInst]] tap_x tap_y
      set length [expr {double(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $dbu}]
      set served [clock_arrival [dict get $branch pin]]
      dict set branch delay [expr {$served - [tap_arrival $tap] - [branch_delay $length [llength $chain($index)]]}]
      puts [format "cts: round %d, %s on %s and %d stages, memory %.1f ps, aim %.1f ps" $round [$gate getName] \
        [[$input getNet] getName] [llength $chain($index)] $served [dict get $branch aim]]
      set error [expr {abs($served - [dict get $branch aim])}]
      if {![dict exists $branch best] || $error < [lindex [dict get $branch best] 0]} {
        dict set branch best [list $error $tap [llength $chain($index)]]
      }
    }
    if {$round < $rounds} {
      set best ""
      foreach tap $taps {
        lassign [spc_center [$tap getInst]] tap_x tap_y
        set distance [expr {double(abs($tap_x - $gate_x) + abs($tap_y - $gate_y)) / $dbu}]
        if {$distance > $::env(CLOCK_TAP_REACH)} continue
        set least [least_stages $distance]
        set base [expr {[tap_arrival $tap] + [dict get $branch delay]}]
        set added [expr {max(0, min(4, round(([dict get $branch aim] - $base - [branch_delay $distance $least]) / 20.0)))}]
        set estimate [expr {$base + [branch_delay $distance [expr {$least + $added}]]}]
        set cost [expr {abs($estimate - [dict get $branch aim]) + 0.02 * $distance + $added}]
        if {$best eq "" || $cost < $best_cost} {
          set best $tap
          set best_cost $cost
          set best_stages [expr {$least + $added}]
        }
      }
      if {$best eq ""} {
        error "cts: no clk_core tree buffer within $::env(CLOCK_TAP_REACH) um of [$gate getName]"
      }
      if {[$input getNet] ne [$best getNet]} {
        if {[$input getNet] ne "NULL"} {
          $input disconnect
        }
        $input connect [$best getNet]
        $buffer setLocation {*}[[$best getInst] getLocation]
        $buffer setPlacementStatus PLACED
      }
      set_stages $index $gate $best_stages
    }
    lappend updated $branch
    incr index
  }
  set branches $updated
  estimate_parasitics -placement
  sta::worst_slack_cmd max
}

# A choice can overshoot, so each memory ends on the tap and stages that came closest.
set index 0
foreach branch $branches {
  lassign [dict get $branch best] error tap stages
  set buffer [$block findInst clock_tap_buffer_$index]
  set input [$buffer findITerm A]
  if {[$input getNet] ne [$tap getNet] || [llength $chain($index)] != $stages} {
    $input disconnect
    $input connect [$tap getNet]
    $buffer setLocation {*}[[$tap getInst] getLocation]
    set_stages $index [dict get $branch gate] $stages
  }
  incr index
}
estimate_parasitics -placement
sta::worst_slack_cmd max

# memory clock report
set handle [open $::env(REPORTS_DIR)/cts_memory_clocks.txt w]
puts $handle [format "%-28s %8s %10s %10s %8s" macro drivers driver_ps memory_ps lead_ps]
foreach branch $branches {
  set pin [dict get $branch pin]
  set drivers [dict get $branch drivers]
  set driver_arrival [mean [lmap driver $drivers {clock_arrival $driver}]]
  set memory_arrival [clock_arrival $pin]
  puts $handle [format "%-28s %8d %10.1f %10.1f %8.1f" [lindex [split $pin /] 0] [llength $drivers] \
    $driver_arrival $memory_arrival [expr {$driver_arrival - $memory_arrival}]]
}
close $handle

set block [ord::get_db_block]
set dbu [$block getDefUnits]

# memory clock gates
# every macro clock pin must come from the clock gate of its wrapper
set memories {}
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
}
puts "cts: [llength $memories] memory clock gates"

# The gates are taken off the tree while it is built, because the tree builder would
# balance them with the flops and clock the memories one gate delay late.
foreach memory $memories {
  lassign $memory macro gate clock_pins
  set gate_clock [$gate findITerm CLK]
  if {$gate_clock eq "NULL" || [$gate_clock getNet] eq "NULL"} {
    error "cts: clock gate [$gate getName] has no connected CLK pin"
  }
  $gate_clock disconnect

  # the macro clock pins load the gate with 25 fF each, which an ICGx1 drives in some 370 ps at SS
  set gate_master [[ord::get_db] findMaster $::env(MEMORY_GATE_CELL)]
  if {$gate_master eq "NULL"} {
    error "cts: no cell $::env(MEMORY_GATE_CELL)"
  }
  $gate swapMaster $gate_master

  # gate beside the macro clock pin, in the routing gap
  set pin [[$macro findITerm [lindex $clock_pins 0]] getBBox]
  set box [$macro getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  set width [[$gate getMaster] getWidth]
  if {$pin_x < ([$box xMin] + [$box xMax]) / 2} {
    set x [expr {[$box xMin] - 2 * $dbu - $width}]
  } else {
    set x [expr {[$box xMax] + 2 * $dbu}]
  }
  $gate setLocation $x $pin_y
  $gate setPlacementStatus PLACED
}

# register trees of clk_core and clk_ring
# non-default rules stay off the root nets to avoid ODB-0445 in the repair that follows
clock_tree_synthesis \
  -buf_list $kit(clock_buffers) \
  -root_buf $::env(CTS_ROOT_BUFFER) \
  -sink_clustering_enable \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) \
  -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -repair_clock_nets \
  -apply_ndr none

set_propagated_clock [all_clocks]
estimate_parasitics -placement
sta::worst_slack_cmd max

# taps on the clk_core tree
set taps {}
set frontier [list [[$block findBTerm clk_core] getNet]]
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend taps $output
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}
puts "cts: [llength $taps] buffer outputs on the clk_core tree"


proc spc_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Each branch is a pin to be moved to a tap, the register or memory clock pins it serves,
# the arrival they should get, and the delay first assumed from tap to those pins.
set branches {}

# Memories are clocked MEMORY_CLOCK_LEAD ps ahead of the flops that drive their inputs,
# so that the memory hold time needs no buffers.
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
      lappend drivers [clock_arrival [get_full_name $pin]]
    }
  }
  if {![llength $drivers]} {
    error "cts: no register drives the inputs of $name"
  }
  set driver_arrival [mean $drivers]
  lappend branches [list [$gate findITerm CLK] [list $name/[lindex $clock_pins 0]] \
    [expr {$driver_arrival - $::env(MEMORY_CLOCK_LEAD)}] 60.0 $driver_arrival [llength $drivers]]
}
set memory_count [llength $branches]

# Port registers further than PORT_CLOCK_TOLERANCE ps from the mean of all port registers
# have their leaf buffer moved to a tap that brings them to the mean.
set edges [port_registers clk_core $::env(SKEW_PORTS)]
set all {}
dict for {edge registers} $edges {
  lappend all {*}[dict values $registers]
}
set overall [mean $all]
set leaves {}
dict for {edge registers} $edges {
  dict for {pin arrival} $registers {
    if {abs($arrival - $overall) <= $::env(PORT_CLOCK_TOLERANCE)} continue
    set driver [[[sta::sta_to_db_pin [sta::find_pin $pin]] getNet] getFirstOutput]
    if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "cts: warning, $pin is [format %.1f [expr {$arrival - $overall}]] ps from the port mean and has no leaf buffer"
      continue
    }
    # a leaf behind a clock gate must stay there, or its registers lose the gate
    set upstream [$driver getInst]
    set gated 0
    while {1} {
      set input [$upstream findITerm A]
      if {$input eq "NULL"} {
        set input [$upstream findITerm CLK]
      }
      if {$input eq "NULL" || [$input getNet] eq "NULL"} break
      set source [[$input getNet] getFirstOutput]
      if {$source eq "NULL"} break
      set upstream [$source getInst]
      if {[string match ICG* [[$upstream getMaster] getName]]} {
        set gated 1
        break
      }
    }
    if {$gated} {
      puts "cts: warning, $pin is [format %.1f [expr {$arrival - $overall}]] ps from the port mean behind clock gate [$upstream getName], left in place"
      continue
    }
    dict lappend leaves [[$driver getInst] getName] $pin
  }
}
dict for {leaf pins} $leaves {
  set inst [$block findInst $leaf]
  set delay [expr {[mean [lmap pin $pins {clock_arrival $pin}]] - [clock_arrival $leaf/A] + 25.0}]
  lappend branches [list [$inst findITerm A] $pins $overall $delay]
}
puts "cts: $memory_count memory branches, [dict size $leaves] port register leaves, port mean [format %.1f $overall] ps"

# Every branch gets a clock buffer of its own beside its tap, so that a long branch
# loads neither the tap net nor its other sinks.
set master [[ord::get_db] findMaster $::env(CLOCK_TAP_BUFFER)]
if {$master eq "NULL"} {
  error "cts: no cell $::env(CLOCK_TAP_BUFFER)"
}
set reach [expr {$::env(CLOCK_TAP_REACH) * $dbu}]
set buffers {}
set candidates {}
set index 0
foreach branch $branches {
  lassign $branch sink pins
  set sink_inst [$sink getInst]
  lassign [spc_center $sink_inst] sink_x sink_y
  # nets below a moved buffer are no candidates, or the tree would close a loop
  set below {}
  set frontier {}
  foreach iterm [$sink_inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend frontier [$iterm getNet]
    }
  }
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    lappend below $net
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]]} {
        foreach output [[$iterm getInst] getITerms] {
          if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
            lappend frontier [$output getNet]
          }
        }
      }
    }
  }
  set nearby {}
  foreach tap $taps {
    if {[$tap getNet] in $below} continue
    lassign [spc_center [$tap getInst]] tap_x tap_y
    set distance [expr {abs($tap_x - $sink_x) + abs($tap_y - $sink_y)}]
    if {$distance <= $reach} {
      lappend nearby [list $tap $distance [clock_arrival "[[$tap getInst] getName]/[[$tap getMTerm] getName]"]]
    }
  }
  if {![llength $nearby]} {
    error "cts: no clk_core tree buffer within $::env(CLOCK_TAP_REACH) um of [$sink_inst getName]"
  }
  lappend candidates $nearby

  set buffer [odb::dbInst_create $block $master clock_tap_buffer_$index]
  set net [odb::dbNet_create $block clock_tap_$index]
  $net setSigType CLOCK
  [$buffer findITerm Y] connect $net
  if {[$sink getNet] ne "NULL"} {
    $sink disconnect
  }
  $sink connect $net
  lappend buffers $buffer
  incr index
}

# Each round measures the delay from tap to the pins served, and the next one corrects the choice.
set delays [lmap branch $branches {lindex $branch 3}]
foreach round {1 2 3} {
  set index 0
  foreach branch $branches buffer $buffers nearby $candidates {
    lassign $branch sink pins target
    set aim [expr {$target - [lindex $delays $index]}]
    set best [lindex [lsort -real -index 0 [lmap candidate $nearby {
      list [expr {abs([lindex $candidate 2] - $aim) + 0.05 * [lindex $candidate 1] / $dbu}] [lindex $candidate 0]
    }]] 0 1]
    set input [$buffer findITerm A]
    if {[$input getNet] ne [$best getNet]} {
      if {[$input getNet] ne "NULL"} {
        $input disconnect
      }
      $input connect [$best getNet]
      set location [[$best getInst] getLocation]
      $buffer setLocation [lindex $location 0] [lindex $location 1]
      $buffer setPlacementStatus PLACED
    }
    incr index
  }
  estimate_parasitics -placement
  sta::worst_slack_cmd max
  set delays {}
  foreach branch $branches buffer $buffers {
    lassign $branch sink pins target
    set tap [[[$buffer findITerm A] getNet] getFirstOutput]
    set tap_arrival [clock_arrival "[[$tap getInst] getName]/[[$tap getMTerm] getName]"]
    set arrival [mean [lmap pin $pins {clock_arrival $pin}]]
    lappend delays [expr {$arrival - $tap_arrival}]
    puts [format "cts: round %d, %s on %s, tap %.1f ps, served %.1f ps, aim %.1f ps" $round \
      [[$sink getInst] getName] [[[$buffer findITerm A] getNet] getName] $tap_arrival $arrival $target]
  }
}

# memory clock report
set handle [open $::env(REPORTS_DIR)/cts_memory_clocks.txt w]
puts $handle [format "%-28s %8s %10s %10s %8s" macro drivers driver_ps memory_ps lead_ps]
foreach branch [lrange $branches 0 [expr {$memory_count - 1}]] {
  lassign $branch sink pins target delay driver_arrival count
  set memory_arrival [clock_arrival [lindex $pins 0]]
  puts $handle [format "%-28s %8d %10.1f %10.1f %8.1f" [lindex [split [lindex $pins 0] /] 0] $count \
    $driver_arrival $memory_arrival [expr {$driver_arrival - $memory_arrival}]]
}
close $handle

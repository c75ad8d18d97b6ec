set block [ord::get_db_block]
set db [ord::get_db]
array set twin $kit(scan_twin)

set scan_en_term [$block findBTerm scan_en]
if {$scan_en_term eq "NULL" || [$scan_en_term getNet] eq "NULL"} {
  error "scan_en has no net"
}
set scan_en [$scan_en_term getNet]

# ASAP7's flops and scan flops differ in pins, so swapMaster refuses them: each flop is rebuilt under its own name
set swapped 0
set synchronizers 0
set kept {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {![info exists twin($master)]} {
    if {[[$inst getMaster] isSequential] && ![[$inst getMaster] isBlock] && ![string match ICG* $master]} {
      lappend kept "[$inst getName] $master"
    }
    continue
  }
  # first synchronizer stages stay off the chains
  if {[string match *meta_q* [$inst getName]]} {
    incr synchronizers
    continue
  }

  set name [$inst getName]
  set location [$inst getLocation]
  set orient [$inst getOrient]
  set status [$inst getPlacementStatus]
  set group [$inst getGroup]
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm getNet] ne "NULL" && [[$iterm getMTerm] getSigType] ni {POWER GROUND}} {
      lappend nets [[$iterm getMTerm] getName] [$iterm getNet]
    }
  }
  odb::dbInst_destroy $inst

  set scan_inst [odb::dbInst_create $block [$db findMaster $twin($master)] $name]
  $scan_inst setOrient $orient
  $scan_inst setLocation {*}$location
  $scan_inst setPlacementStatus $status
  if {$group ne "NULL"} {
    $group addInst $scan_inst
  }
  foreach {pin net} $nets {
    [$scan_inst findITerm $pin] connect $net
  }
  [$scan_inst findITerm SE] connect $scan_en
  incr swapped
}

# clock gates open while the chains shift
set gates 0
set ties {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set test_enable [$inst findITerm SE]
  set net [$test_enable getNet]
  if {$net eq $scan_en} {
    continue
  }
  if {$net ne "NULL"} {
    $test_enable disconnect
    lappend ties $net
  }
  $test_enable connect $scan_en
  incr gates
}

# Tie cells left without a load, in the order of their net names. Their freed slots take the
# next cells that are made, and an order of handles, which hold addresses, changed the order of
# the block's instances from one build to the next, and with it the detailed route.
set removed 0
foreach name [lsort -unique [lmap net $ties {$net getName}]] {
  set net [$block findNet $name]
  if {[llength [$net getBTerms]] > 0} {
    continue
  }
  set loads 0
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [$iterm getInst]
    } else {
      incr loads
    }
  }
  if {$loads == 0} {
    foreach driver $drivers {
      odb::dbInst_destroy $driver
      incr removed
    }
    odb::dbNet_destroy $net
  }
}

global_connect

puts "scan_swap: $swapped flops swapped, $synchronizers first synchronizer stages kept, $gates clock gate enables on scan_en, $removed tie cells removed"
puts "scan_swap: [llength $kept] flops without a scan twin"
foreach line $kept {
  puts "  $line"
}

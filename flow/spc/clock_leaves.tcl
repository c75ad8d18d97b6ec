set block [ord::get_db_block]
set dbu [$block getDefUnits]

proc spc_center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc find_master {name} {
  set master [[ord::get_db] findMaster $name]
  if {$master eq "NULL"} {
    error "clock_leaves: no cell $name"
  }
  return $master
}

# clock gates of the memory wrappers, which clock a macro and stay single
set memory_gates {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$iterm getSigType] ne "CLOCK"} continue
    foreach driver [$net getITerms] {
      if {[$driver isOutputSignal] && [string match ICG* [[[$driver getInst] getMaster] getName]]} {
        lappend memory_gates [[$driver getInst] getName]
      }
    }
  }
}

# root nets of both clocks
set roots {}
foreach clock {clk_core clk_ring} {
  set bterm [$block findBTerm $clock]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "clock_leaves: no net on port $clock"
  }
  dict set roots $clock [$bterm getNet]
}

# cells may not sit on macros or in the DFE fences
set keepouts {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend keepouts [$inst getBBox]
  }
}
foreach region [$block getRegions] {
  if {[$region getRegionType] eq "EXCLUSIVE"} {
    lappend keepouts {*}[$region getBoundaries]
  }
}

# lower left corner for a cell centred at x y, moved to the nearest side of any keep-out
proc legal_corner {master x y} {
  global keepouts
  set width [$master getWidth]
  set height [$master getHeight]
  foreach box $keepouts {
    if {$x < [$box xMin] || $x > [$box xMax] || $y < [$box yMin] || $y > [$box yMax]} continue
    set sides [list \
      [list [expr {$x - [$box xMin]}] [expr {[$box xMin] - $width}] $y] \
      [list [expr {[$box xMax] - $x}] [expr {[$box xMax] + $width}] $y] \
      [list [expr {$y - [$box yMin]}] $x [expr {[$box yMin] - $height}]] \
      [list [expr {[$box yMax] - $y}] $x [expr {[$box yMax] + $height}]]]
    lassign [lindex [lsort -integer -index 0 $sides] 0] - x y
  }
  return [list [expr {$x - $width / 2}] [expr {$y - $height / 2}]]
}

proc place_at {inst x y} {
  $inst setLocation {*}[legal_corner [$inst getMaster] $x $y]
  $inst setPlacementStatus PLACED
}

# Leaves: the clock pins that one leaf driver serves, split in two along their longer side
# until a leaf holds at most CLOCK_LEAF_SIZE pins within CLOCK_LEAF_DIAMETER um.
proc split_leaves {pins} {
  global dbu
  set xs [lmap pin $pins {lindex $pin 1}]
  set ys [lmap pin $pins {lindex $pin 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] <= $::env(CLOCK_LEAF_SIZE)
      && $width + $height <= $::env(CLOCK_LEAF_DIAMETER) * $dbu} {
    return [list $pins]
  }
  set axis [expr {$width >= $height ? 1 : 2}]
  set sorted [lsort -integer -index $axis $pins]
  set half [expr {[llength $sorted] / 2}]
  return [concat [split_leaves [lrange $sorted 0 $half-1]] [split_leaves [lrange $sorted $half end]]]
}

proc leaf_center {pins} {
  set sum_x 0.0
  set sum_y 0.0
  foreach pin $pins {
    set sum_x [expr {$sum_x + [lindex $pin 1]}]
    set sum_y [expr {$sum_y + [lindex $pin 2]}]
  }
  return [list [expr {int($sum_x / [llength $pins])}] [expr {int($sum_y / [llength $pins])}]]
}

proc pin_entry {iterm} {
  lassign [spc_center [$iterm getInst]] x y
  return [list $iterm $x $y]
}

# Clock gates fed straight from a clock port. A gate behind another gate, or a buffer on a
# clock net before the tree, would break the single level of leaf drivers.
set gates {}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]] || [$inst getName] in $memory_gates} continue
  set clock [[$inst findITerm CLK] getNet]
  if {$clock eq "NULL"} {
    error "clock_leaves: clock gate [$inst getName] has no connected CLK pin"
  }
  if {$clock ni [dict values $roots]} {
    error "clock_leaves: clock gate [$inst getName] is not fed from a clock port"
  }
  lappend gates $inst
}
foreach net [concat [dict values $roots] [lmap gate $gates {[$gate findITerm GCLK] getNet}]] {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && [regexp {^(BUF|INV)} [[[$iterm getInst] getMaster] getName]]} {
      error "clock_leaves: clock net [$net getName] is buffered before the tree"
    }
  }
}
puts "clock_leaves: [llength $gates] register clock gates"

# Every register is clocked by exactly one leaf driver: a clock gate for gated registers, a
# clock buffer with the same output stage for free-running ones. The tree above the leaf
# drivers then sees sinks of one kind, and every register lies the same number of stages
# from the port.
set leaf_gate_master [find_master $::env(CLOCK_LEAF_GATE)]
set leaf_buffer_master [find_master $::env(CLOCK_LEAF_BUFFER)]
set gate_leaves 0
set copies 0
foreach gate $gates {
  set output [[$gate findITerm GCLK] getNet]
  set pins {}
  foreach iterm [$output getITerms] {
    if {[$iterm isInputSignal]} {
      lappend pins [pin_entry $iterm]
    }
  }
  if {![llength $pins]} continue
  set leaves [split_leaves $pins]
  $gate swapMaster $leaf_gate_master
  set group [$gate getGroup]

  # the gate keeps its first leaf, and a copy on the same enable serves each other leaf
  set index 0
  foreach leaf $leaves {
    if {$index == 0} {
      set driver $gate
    } else {
      set driver [odb::dbInst_create $block $leaf_gate_master [$gate getName]_leaf$index]
      foreach iterm [$gate getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
          [$driver findITerm [[$iterm getMTerm] getName]] connect [$iterm getNet]
        }
      }
      set net [odb::dbNet_create $block [$output getName]_leaf$index]
      $net setSigType CLOCK
      [$driver findITerm GCLK] connect $net
      foreach pin $leaf {
        set iterm [lindex $pin 0]
        $iterm disconnect
        $iterm connect $net
      }
      if {$group ne "NULL"} {
        $group addInst $driver
      }
      incr copies
    }
    place_at $driver {*}[leaf_center $leaf]
    incr index
    incr gate_leaves
  }
}
puts "clock_leaves: $gate_leaves gated leaves, $copies of them on copies of their gate"

set free_leaves 0
dict for {clock root} $roots {
  set pins {}
  foreach iterm [$root getITerms] {
    if {![$iterm isInputSignal]} continue
    if {[string match ICG* [[[$iterm getInst] getMaster] getName]] && [[$iterm getMTerm] getName] eq "CLK"} continue
    lappend pins [pin_entry $iterm]
  }
  if {![llength $pins]} continue
  set index 0
  foreach leaf [split_leaves $pins] {
    set driver [odb::dbInst_create $block $leaf_buffer_master clock_leaf_${clock}_$index]
    # a Verilog netlist takes nets and instances from one name space
    set net [odb::dbNet_create $block clock_leaf_net_${clock}_$index]
    $net setSigType CLOCK
    [$driver findITerm Y] connect $net
    foreach pin $leaf {
      set iterm [lindex $pin 0]
      $iterm disconnect
      $iterm connect $net
    }
    [$driver findITerm A] connect $root
    place_at $driver {*}[leaf_center $leaf]
    incr index
    incr free_leaves
  }
}
puts "clock_leaves: $free_leaves free-running leaves"


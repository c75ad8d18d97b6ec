read_db $::env(IN_DB)
set limit $::env(DENSITY_LIMIT)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]

proc fail {message} {
  puts "region_density: FAIL, $message"
  exit 1
}

proc find_macro {path} {
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string map {\\ {} . /} [$inst getName]] eq $path} {
      return $inst
    }
  }
  fail "no macro $path"
}

# region edges: the input and output rings and the channel's partial blockages
set west_end 0
foreach path {u_framer/u_ring_a/u_mem u_framer/u_ring_b/u_mem} {
  set west_end [expr {max($west_end, [[[find_macro $path] getBBox] xMax])}]
}
set east_start [$core xMax]
foreach path {u_reasm/u_ring_a/u_mem u_reasm/u_ring_b/u_mem} {
  set east_start [expr {min($east_start, [[[find_macro $path] getBBox] xMin])}]
}
set channel_x0 {}
set channel_x1 {}
set channel_limit 100.0
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] <= 0 || [$blockage getMaxDensity] >= 100} {
    continue
  }
  set channel_limit [expr {min($channel_limit, [$blockage getMaxDensity])}]
  set box [$blockage getBBox]
  set channel_x0 [expr {$channel_x0 eq "" ? [$box xMin] : min($channel_x0, [$box xMin])}]
  set channel_x1 [expr {$channel_x1 eq "" ? [$box xMax] : max($channel_x1, [$box xMax])}]
}
if {$channel_x0 eq ""} {
  fail "no partial placement blockage marks the channel"
}
if {!([$core xMin] < $west_end && $west_end < $channel_x0 && $channel_x1 < $east_start && $east_start < [$core xMax])} {
  fail "the rings and the channel are not in west to east order"
}
set regions [list \
  west [$core xMin] $west_end \
  fft $west_end $channel_x0 \
  channel $channel_x0 $channel_x1 \
  east_centre $channel_x1 $east_start \
  east $east_start [$core xMax]]

proc overlap {box x0 x1 y0 y1} {
  set dx [expr {min([$box xMax], $x1) - max([$box xMin], $x0)}]
  set dy [expr {min([$box yMax], $y1) - max([$box yMin], $y0)}]
  if {$dx <= 0 || $dy <= 0} {
    return 0.0
  }
  return [expr {double($dx) * $dy}]
}

set y0 [$core yMin]
set y1 [$core yMax]
foreach {name x0 x1} $regions {
  set area($name) [expr {double($x1 - $x0) * ($y1 - $y0)}]
  set macro($name) 0.0
  set fixed($name) 0.0
  set movable($name) 0.0
}
set unplaced 0
foreach inst [$block getInsts] {
  if {![$inst isPlaced]} {
    incr unplaced
    continue
  }
  # filler and decap hold no logic, and fill covers every free site of the final block
  if {[[$inst getMaster] getType] eq "CORE_SPACER"} continue
  set box [$inst getBBox]
  set kind [expr {[[$inst getMaster] isBlock] ? "macro" : ([$inst isFixed] || [$inst getPlacementStatus] eq "FIRM" ? "fixed" : "movable")}]
  foreach {name x0 x1} $regions {
    set part [overlap $box $x0 $x1 $y0 $y1]
    if {$part > 0} {
      set ${kind}($name) [expr {[set ${kind}($name)] + $part}]
    }
  }
}
if {$unplaced} {
  fail "$unplaced instances of $::env(IN_DB) are not placed"
}

# Utilization is the area of standard cells other than filler and decap over
# the area that macros leave free.
# The movable share leaves out fixed cells, which in the channel are the DFE
# flops, so the channel is held to its
# blockages' density on that share instead.
set um2 [expr {double($dbu) * $dbu}]
puts "database  $::env(IN_DB)"
puts [format "%-12s %14s %10s %10s %11s %8s" region x_um free_um2 cells_um2 utilization movable]
set worst 0.0
set over {}
foreach {name x0 x1} $regions {
  set free [expr {$area($name) - $macro($name)}]
  set cells [expr {$fixed($name) + $movable($name)}]
  set utilization [expr {100.0 * $cells / $free}]
  set open [expr {$free - $fixed($name)}]
  set movable_share [expr {$open > 0 ? 100.0 * $movable($name) / $open : 0.0}]
  puts [format "%-12s %6.1f-%-7.1f %10.0f %10.0f %10.1f%% %7.1f%%" $name [expr {$x0 / double($dbu)}] [expr {$x1 / double($dbu)}] \
    [expr {$free / $um2}] [expr {$cells / $um2}] $utilization $movable_share]
  if {$name eq "channel"} {
    if {$movable_share > $channel_limit} {
      lappend over [format "channel %.1f%% movable against its blockages' %.0f%%" $movable_share $channel_limit]
    }
  } elseif {$utilization > $limit} {
    lappend over [format "%s %.1f%% against %.0f%%" $name $utilization $limit]
  }
}
if {$over ne ""} {
  fail [join $over {, }]
}
puts [format "region_density: PASS, every region at or under %.0f%%, the channel's movable cells at or under %.0f%%" $limit $channel_limit]

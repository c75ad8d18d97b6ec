read_lef $::env(TECH_LEF)
set tech [[ord::get_db] getTech]
set dbu [$tech getDbUnitsPerMicron]
set size [expr {int(round($::env(PATTERN_SIZE) * $dbu))}]
set margin [expr {int(round($::env(PATTERN_MARGIN) * $dbu))}]
set occupancy $::env(OCCUPANCY)
set layers $::env(LAYERS)

set chip [odb::dbChip_create [ord::get_db] $tech]
set block [odb::dbBlock_create $chip rc_pattern]
$block setDieArea [odb::new_Rect 0 0 $size $size]

# Every layer is filled with wires at the minimum width on its own tracks.
# Each track is cut into segments of 2 to 20 um with gaps drawn so that the
# share of the track in use is the occupancy, from a fixed seed.
expr {srand($::env(SEED))}
set count 0
set inner {}
foreach name $layers {
  set layer [$tech findLayer $name]
  set width [$layer getWidth]
  set pitch [expr {$width + [$layer getSpacing]}]
  set vertical [expr {[$layer getDirection] eq "VERTICAL"}]
  for {set track [expr {$pitch / 2}]} {$track < $size} {incr track $pitch} {
    set position [expr {int(rand() * 11 * $dbu / $occupancy)}]
    while {$position < $size} {
      set length [expr {int((2 + 18 * rand()) * $dbu)}]
      set end [expr {min($size, $position + $length)}]
      set net [odb::dbNet_create $block "${name}_[incr count]"]
      $net setSigType SIGNAL
      set wire [odb::dbWire_create $net]
      set encoder [odb::dbWireEncoder]
      $encoder begin $wire
      $encoder newPath $layer ROUTED
      if {$vertical} {
        $encoder addPoint $track $position
        $encoder addPoint $track $end
      } else {
        $encoder addPoint $position $track
        $encoder addPoint $end $track
      }
      $encoder end
      if {$track > $margin && $track < $size - $margin && $position > $margin && $end < $size - $margin} {
        lappend inner [list $net $name [expr {($end - $position) / double($dbu)}]]
      }
      set gap [expr {int(2 * rand() * $length * (1 - $occupancy) / $occupancy)}]
      set position [expr {$end + max($gap, 2 * $width)}]
    }
  }
}

# the pattern's nets have no terminals, which the extractor reports for each
suppress_message RCX 114
extract_parasitics -ext_model_file $::env(RULES)

# per layer sums over wires clear of the pattern's edges
foreach name $layers {
  set sum($name,length) 0.0
  set sum($name,resistance) 0.0
  set sum($name,capacitance) 0.0
}
foreach wire $inner {
  lassign $wire net name length
  set sum($name,length) [expr {$sum($name,length) + $length}]
  set sum($name,resistance) [expr {$sum($name,resistance) + [$net getTotalResistance]}]
  set sum($name,capacitance) [expr {$sum($name,capacitance) + [$net getTotalCapacitance] + [$net getTotalCouplingCap]}]
}
set handle [open $::env(OUT) w]
foreach name $layers {
  if {$sum($name,length) <= 0} {
    error "rc_pattern: no wire of $name lies inside the pattern"
  }
  puts $handle [format "%s %.3f %.6e %.6e" $name $sum($name,length) \
    [expr {$sum($name,resistance) / $sum($name,length)}] [expr {$sum($name,capacitance) / $sum($name,length)}]]
}
close $handle

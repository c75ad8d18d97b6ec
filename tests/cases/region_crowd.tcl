read_db $::env(IN_DB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set width [expr {[$core xMax] - [$core xMin]}]

# movable cells between 60% and 80% of the width are moved 35% of the width
# west, which piles the east-centre logic onto the FFT region
set moved 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set box [$inst getBBox]
  set x [expr {([$box xMin] + [$box xMax]) / 2 - [$core xMin]}]
  if {$x > 0.6 * $width && $x < 0.8 * $width} {
    $inst setLocation [expr {[$box xMin] - int(0.35 * $width)}] [$box yMin]
    incr moved
  }
}
puts "region_crowd: $moved cells moved west"
write_db $::env(OUT_DB)

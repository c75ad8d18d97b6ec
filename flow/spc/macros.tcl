proc spc_macro {master path} {
  set wanted [string map {. /} $path]
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] ne $master} {
      continue
    }
    set name [string map {\\ {} . /} [$inst getName]]
    if {$name eq $wanted} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macros: [llength $found] instances of $master at $path"
  }
  return [lindex $found 0]
}

# edge of the unrotated master that holds every signal pin
proc spc_pin_side {master} {
  set xs {}
  set ys {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend xs [$box xMin] [$box xMax]
        lappend ys [$box yMin] [$box yMax]
      }
    }
  }
  set width [$master getWidth]
  set height [$master getHeight]
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  set depth [expr {$width / 10}]
  if {$x1 <= $depth} { return W }
  if {$x0 >= $width - $depth} { return E }
  if {$y1 <= $height / 10} { return S }
  if {$y0 >= $height - $height / 10} { return N }
  error "macros: signal pins of [$master getName] are not on one edge"
}

# Lower edge of a macro on a row and with its lowest signal pin on an M4 track,
# searched from y (dbu) in steps of one row.
proc spc_macro_y {inst y step} {
  set block [ord::get_db_block]
  set master [$inst getMaster]
  set pin_y {}
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ne "SIGNAL"} {
      continue
    }
    foreach mpin [$mterm getMPins] {
      foreach box [$mpin getGeometry] {
        lappend pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
      }
    }
  }
  set pin_y [tcl::mathfunc::min {*}$pin_y]
  set tracks [[$block findTrackGrid [[ord::get_db_tech] findLayer M4]] getGridY]
  set origin [lindex $tracks 0]
  set pitch [expr {[lindex $tracks 1] - $origin}]
  set core_y0 [[$block getCoreArea] yMin]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows [expr {int(floor(($y - $core_y0) / double($row_height)))}]
  for {set tries 0} {$tries < 64} {incr tries} {
    set bottom [expr {$core_y0 + $rows * $row_height}]
    if {($bottom + $pin_y - $origin) % $pitch == 0} {
      return $bottom
    }
    incr rows $step
  }
  error "macros: no row puts the pins of [$inst getName] on M4 tracks"
}

# x in um on the site grid, rounded up or down
proc spc_site_x {x direction} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set core_x0 [[$block getCoreArea] xMin]
  set site_width [[[lindex [$block getRows] 0] getSite] getWidth]
  set sites [expr {($x * $dbu - $core_x0) / double($site_width)}]
  set sites [expr {$direction eq "up" ? ceil($sites - 1e-6) : floor($sites + 1e-6)}]
  return [expr {($core_x0 + int($sites) * $site_width) / double($dbu)}]
}

# Place at x (um, on the site grid) with the pins toward facing (E or W). y is
# north or south for a flush edge, "below" a height, or a height to start from.
proc spc_place {inst x y facing} {
  set block [ord::get_db_block]
  set dbu [$block getDefUnits]
  set master [$inst getMaster]
  set side [spc_pin_side $master]
  if {$side ni {E W}} {
    error "macros: [$master getName] has its pins on edge $side, expected a vertical edge"
  }
  set core [$block getCoreArea]
  switch -glob -- $y {
    north { set y [spc_macro_y $inst [expr {[$core yMax] - [$master getHeight]}] -1] }
    south { set y [spc_macro_y $inst [$core yMin] 1] }
    below* { set y [spc_macro_y $inst [expr {int(round([lindex $y 1] * $dbu)) - [$master getHeight]}] -1] }
    default { set y [spc_macro_y $inst [expr {int(round($y * $dbu))}] 1] }
  }
  set orientation [expr {$side eq $facing ? "R0" : "MY"}]
  $inst setOrient $orientation
  $inst setLocation [expr {int(round($x * $dbu))}] $y
  $inst setPlacementStatus FIRM
  puts [format "macros: %-28s %-20s %-3s (%.3f %.3f) pins face %s" [$inst getName] [$master getName] $orientation \
    $x [expr {$y / double($dbu)}] $facing]
}

proc spc_width {inst} {
  return [expr {[[$inst getMaster] getWidth] / double([[ord::get_db_block] getDefUnits])}]
}

proc spc_top {inst} {
  return [expr {[[$inst getBBox] yMax] / double([[ord::get_db_block] getDefUnits])}]
}

proc spc_bottom {inst} {
  return [expr {[[$inst getBBox] yMin] / double([[ord::get_db_block] getDefUnits])}]
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]

# the gap in front of a pin edge holds logic, so its rows are at least this long
set logic_gap 14.04
set route_gap 5.0
set halo 1.08
# Stacked memories are set apart by both halos. Abutted, the lowest pin of the upper one
# lay 0.048 um above the lower one's obstruction, and its wire broke the M4 spacing rule.
set stack_gap [expr {2 * $halo}]

set channel_fraction [expr {[info exists ::env(DFE_CHANNEL_FRACTION)] ? $::env(DFE_CHANNEL_FRACTION) : 0.55}]
set channel_width [expr {[info exists ::env(DFE_CHANNEL_WIDTH)] ? $::env(DFE_CHANNEL_WIDTH) : 12.0}]
set channel_x [expr {$core_x0 + $channel_fraction * ($core_x1 - $core_x0)}]
set channel_x0 [expr {$channel_x - $channel_width / 2}]
set channel_x1 [expr {$channel_x + $channel_width / 2}]

set framer_a [spc_macro fakeram_256x128 u_framer/u_ring_a/u_mem]
set framer_b [spc_macro fakeram_256x128 u_framer/u_ring_b/u_mem]
set delay256 [spc_macro fakeregfile_128x64 u_fft/u_delay256/u_mem]
set delay128 [spc_macro fakeregfile_64x64 u_fft/u_delay128/u_mem]
set delay64 [spc_macro fakeregfile_64x64 u_fft/u_delay64/u_mem]
set spec_0 [spc_macro fakeram_256x64 u_lms/u_spec_0/u_mem]
set spec_1 [spc_macro fakeram_256x64 u_lms/u_spec_1/u_mem]
set weight_a [spc_macro fakeram7_128x64 u_lms/u_weight_a/u_mem]
set weight_b [spc_macro fakeram7_128x64 u_lms/u_weight_b/u_mem]
set hist_a [spc_macro fakeram7_256x34 u_tracker/u_hist_a/u_mem]
set hist_b [spc_macro fakeram7_256x34 u_tracker/u_hist_b/u_mem]
set reasm_a [spc_macro fakeram_256x128 u_reasm/u_ring_a/u_mem]
set reasm_b [spc_macro fakeram_256x128 u_reasm/u_ring_b/u_mem]

# west edge: input rings facing the framer strip
set x [spc_site_x $core_x0 up]
spc_place $framer_a $x north E
set x [spc_site_x [expr {$x + [spc_width $framer_a] + $logic_gap}] up]
spc_place $framer_b $x north W

# west centre: delay lines along the north edge, each with its stage's column in front
set used [expr {[spc_width $framer_a] + $logic_gap + [spc_width $framer_b] \
  + [spc_width $delay256] + [spc_width $delay128] + [spc_width $delay64] + $route_gap}]
set column [expr {($channel_x0 - $core_x0 - $used) / 2}]
if {$column < $logic_gap} {
  error "macros: FFT columns of $column um are narrower than $logic_gap um, move the channel east"
}
set x [spc_site_x [expr {$x + [spc_width $framer_b] + $column}] down]
spc_place $delay256 $x north W
set x [spc_site_x [expr {$x + [spc_width $delay256] + $column}] down]
spc_place $delay128 $x north W
set x [spc_site_x [expr {$x + [spc_width $delay128]}] up]
spc_place $delay64 $x north E

# east centre: weights and spectrum buffers stacked in pairs, pins toward the
# LMS strip beside the channel, with the east-west crossing between the pairs
set x [spc_site_x [expr {$channel_x1 + $logic_gap}] up]
spc_place $weight_b $x south W
spc_place $spec_1 $x [expr {[spc_top $weight_b] + $stack_gap}] W
spc_place $weight_a $x north W
spc_place $spec_0 $x [list below [expr {[spc_bottom $weight_a] - $stack_gap}]] W

# east edge: output rings facing west, history memories at the opposite edges,
# the north one facing the tracker logic that gathers east of it
set x [spc_site_x [expr {$core_x1 - [spc_width $reasm_a]}] down]
spc_place $reasm_a $x north W
set x [spc_site_x [expr {$x - $logic_gap - [spc_width $reasm_b]}] down]
spc_place $reasm_b $x south W
spc_place $hist_a $x north E
spc_place $hist_b [spc_site_x [expr {$core_x1 - [spc_width $hist_b]}] down] south W
set tracker_column [expr {[[$reasm_b getBBox] xMin] / double($dbu) - [[$spec_0 getBBox] xMax] / double($dbu)}]
if {$tracker_column < $logic_gap} {
  error "macros: tracker column of $tracker_column um is narrower than $logic_gap um, move the channel west"
}

# placement halos
set clearance [expr {int(round($halo * $dbu))}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst $clearance $clearance $clearance $clearance
  }
}

set block [ord::get_db_block]
set dbu [$block getDefUnits]
set core [$block getCoreArea]
set core_x0 [expr {[$core xMin] / double($dbu)}]
set core_y0 [expr {[$core yMin] / double($dbu)}]
set core_x1 [expr {[$core xMax] / double($dbu)}]
set core_y1 [expr {[$core yMax] / double($dbu)}]
set site [[lindex [$block getRows] 0] getSite]
set site_width [$site getWidth]
set row_height [$site getHeight]

set channel_fraction [expr {[info exists ::env(DFE_CHANNEL_FRACTION)] ? $::env(DFE_CHANNEL_FRACTION) : 0.55}]
set channel_width [expr {[info exists ::env(DFE_CHANNEL_WIDTH)] ? $::env(DFE_CHANNEL_WIDTH) : 12.0}]
set channel_x [expr {$core_x0 + $channel_fraction * ($core_x1 - $core_x0)}]
set channel_x0 [expr {$channel_x - $channel_width / 2}]
set channel_x1 [expr {$channel_x + $channel_width / 2}]
set band_x0 [expr {[$core xMin] + int(round(($channel_x0 * $dbu - [$core xMin]) / double($site_width))) * $site_width}]
set band_x1 [expr {$band_x0 + int(floor($channel_width * $dbu / $site_width)) * $site_width}]

# taps and endcaps already in the channel
set fixed {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$inst isFixed] && ![[$inst getMaster] isBlock] && [$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
    lappend fixed [list [$box yMin] [$box xMin] [$box xMax] $inst]
  }
}
if {$fixed eq {}} {
  error "fences: no taps in the channel, source this after tapcell"
}
regexp {_ASAP7_75t_\w+$} [[[lindex $fixed 0 3] getMaster] getName] flavour
set spacers {}
foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
  lappend spacers [[ord::get_db] findMaster $name$flavour]
}

# free stretches of the rows at y between from and to, around the fixed cells
proc spc_free {rows fixed y from to} {
  set taken {}
  foreach cell $fixed {
    lassign $cell cell_y cell_x0 cell_x1
    if {$cell_y == $y && $cell_x1 > $from && $cell_x0 < $to} {
      lappend taken [list $cell_x0 $cell_x1]
    }
  }
  set free {}
  foreach row $rows {
    lassign $row row_y row_x0 row_x1
    if {$row_y != $y} {
      continue
    }
    set x [expr {max($from, $row_x0)}]
    set end [expr {min($to, $row_x1)}]
    foreach span [lsort -integer -index 0 $taken] {
      lassign $span x0 x1
      if {$x0 >= $end} {
        break
      }
      if {$x0 > $x} {
        lappend free [list $x $x0]
      }
      set x [expr {max($x, $x1)}]
    }
    if {$x < $end} {
      lappend free [list $x $end]
    }
  }
  return $free
}

set rows {}
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box xMax] > $band_x0 && [$box xMin] < $band_x1} {
    lappend rows [list [$box yMin] [$box xMin] [$box xMax]]
  }
}

# The flops are placed by hand in bit order, every other row. The global placer
# of this OpenROAD counts every placement blockage against each fence region and
# diverges, so the bands are fixed cells rather than regions with groups.
set bands {}
foreach {stage height_fraction} {1 0.75 2 0.25} {
  set members {}
  foreach inst [$block getInsts] {
    set name [string map {\\ {} . /} [$inst getName]]
    if {[[$inst getMaster] isSequential] && [regexp "^u_dfe/stage${stage}_(valid|data)(\\\[(\\d+)\\\])?" $name -> kind - bit]} {
      lappend members [list [expr {$kind eq "valid" ? 127.5 : $bit}] $inst]
    }
  }
  if {[llength $members] != 257} {
    error "fences: [llength $members] flops in DFE stage $stage, expected 257"
  }
  set members [lsort -real -index 0 $members]
  set master [[lindex $members 0 1] getMaster]
  if {![string match SDF* [$master getName]]} {
    error "fences: DFE stage $stage holds [$master getName], source this after the scan swap"
  }

  # Stage 1 drives the hops to stage 2 across half the outline. As SDFHx1 it left them at 280 to
  # 292 ps of slew at SS, inside the ECO's slew margin, so the ECO put repeaters on some hops and
  # their new wires moved the coupling of the hops beside them by up to 8 fF.
  if {$stage == 1} {
    foreach member $members {
      set inst [lindex $member 1]
      set name [regsub {^SDFHx\d} [[$inst getMaster] getName] SDFHx3]
      set stronger [[ord::get_db] findMaster $name]
      if {$stronger eq "NULL" || ![$inst swapMaster $stronger]} {
        error "fences: [$inst getName] cannot become $name"
      }
    }
    set master [[lindex $members 0 1] getMaster]
  }
  set slot [$master getWidth]
  set per_row [expr {($band_x1 - $band_x0) / $slot - 1}]
  set estimate [expr {2 * int(ceil(257.0 / $per_row))}]
  set middle [expr {$core_y0 + $height_fraction * ($core_y1 - $core_y0)}]
  set first_row [expr {int(round(($middle * $dbu - [$core yMin]) / double($row_height) - $estimate / 2.0))}]
  set row $first_row
  set placed {}
  foreach member $members {
    set inst [lindex $member 1]
    while 1 {
      set y [expr {[$core yMin] + $row * $row_height}]
      set spot {}
      foreach span [spc_free $rows [concat $fixed $placed] $y $band_x0 $band_x1] {
        lassign $span x0 x1
        if {$x1 - $x0 >= $slot} {
          set spot $x0
          break
        }
      }
      if {$spot ne {}} {
        break
      }
      incr row 2
    }
    $inst setOrient [expr {$row % 2 ? "MX" : "R0"}]
    $inst setLocation $spot $y
    $inst setPlacementStatus FIRM
    lappend placed [list $y $spot [expr {$spot + $slot}]]
  }
  set last_row $row

  # decap on every free site of the band keeps other logic out
  set count 0
  for {set row $first_row} {$row <= $last_row} {incr row} {
    set y [expr {[$core yMin] + $row * $row_height}]
    foreach span [spc_free $rows [concat $fixed $placed] $y $band_x0 $band_x1] {
      lassign $span x x1
      foreach spacer $spacers {
        while {$x + [$spacer getWidth] <= $x1} {
          set cell [odb::dbInst_create $block $spacer dfe_decap_${stage}_[incr count]]
          $cell setOrient [expr {$row % 2 ? "MX" : "R0"}]
          $cell setLocation $x $y
          $cell setPlacementStatus FIRM
          set x [expr {$x + [$spacer getWidth]}]
        }
      }
    }
  }

  set y0 [expr {[$core yMin] + $first_row * $row_height}]
  set y1 [expr {[$core yMin] + ($last_row + 1) * $row_height}]
  set region [odb::dbRegion_create $block dfe_stage$stage]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region $band_x0 $y0 $band_x1 $y1
  lappend bands [expr {$y0 / double($dbu)}] [expr {$y1 / double($dbu)}]
  puts [format "fences: dfe_stage%d, 257 flops and %d spacers in (%.3f %.3f) (%.3f %.3f)" $stage $count \
    [expr {$band_x0 / double($dbu)}] [expr {$y0 / double($dbu)}] [expr {$band_x1 / double($dbu)}] [expr {$y1 / double($dbu)}]]
}

# The placers block the lower 80% of the rows of a 20% blockage rather than
# spreading it, so the channel is cut into pieces of ten rows to leave an
# opening for repeaters every 2.7 um. Taps under it go, because the placement
# check rejects a fixed cell there, and the cells on either side still have a
# tap within 25 um.
lassign $bands stage1_y0 stage1_y1 stage2_y0 stage2_y1
foreach {from to} [list $core_y0 $stage2_y0 $stage2_y1 $stage1_y0 $stage1_y1 $core_y1] {
  for {set y0 $from} {$y0 < $to - 0.001} {set y0 $y1} {
    set y1 [expr {min($to, $y0 + 10 * $row_height / double($dbu))}]
    create_blockage -region [list $channel_x0 $y0 $channel_x1 $y1] -max_density 20
  }
  foreach cell $fixed {
    lassign $cell cell_y cell_x0 cell_x1 inst
    if {$cell_y >= $from * $dbu && $cell_y < $to * $dbu && $cell_x1 > $channel_x0 * $dbu && $cell_x0 < $channel_x1 * $dbu} {
      odb::dbInst_destroy $inst
    }
  }
}
global_connect

read_db $::env(IN_DB)
set target [expr {[info exists ::env(TARGET_PCT)] ? $::env(TARGET_PCT) : 30.0}]
set db [ord::get_db]
set block [ord::get_db_block]
set instances [llength [$block getInsts]]

# LVT and RVT cells with an SLVT twin of the same footprint are swapped, in
# database order, until SLVT cells make up the target share of all instances
set slvt 0
foreach inst [$block getInsts] {
  if {[string match *_ASAP7_75t_SL [[$inst getMaster] getName]]} {
    incr slvt
  }
}
set swapped 0
foreach inst [$block getInsts] {
  if {100.0 * $slvt / $instances >= $target} {
    break
  }
  set name [[$inst getMaster] getName]
  if {![regsub {_ASAP7_75t_[LR]$} $name _ASAP7_75t_SL twin]} {
    continue
  }
  set master [$db findMaster $twin]
  if {$master ne "NULL" && [$inst swapMaster $master]} {
    incr swapped
    incr slvt
  }
}
puts [format "slvt_swap: %d instances swapped, SLVT %.1f%% of %d instances" $swapped [expr {100.0 * $slvt / $instances}] $instances]
write_db $::env(OUT_DB)

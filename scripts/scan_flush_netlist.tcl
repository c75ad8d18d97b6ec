read_db $::env(IN_DB)
set block [ord::get_db_block]

# physical-only masters have no signal pins and no model
set physical {}
set scan_flops 0
set latches 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[string match SDF* [$master getName]]} {
    incr scan_flops
  }
  if {[string match DLL* [$master getName]]} {
    incr latches
  }
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND}} {
      set signal 1
      break
    }
  }
  if {!$signal} {
    lappend physical [$master getName]
  }
}
puts "scan_flush: $scan_flops scan flops and $latches lockup latches in [$block getName]"

# a broken chain, on request, to prove the check
if {[info exists ::env(CUT_INSTANCE)] && $::env(CUT_INSTANCE) ne ""} {
  set inst [$block findInst $::env(CUT_INSTANCE)]
  if {$inst eq "NULL"} {
    error "scan_flush: no instance $::env(CUT_INSTANCE)"
  }
  [$inst findITerm SI] disconnect
  puts "scan_flush: SI of $::env(CUT_INSTANCE) disconnected"
}

write_verilog -remove_cells [lsort -unique $physical] $::env(OUT_NETLIST)

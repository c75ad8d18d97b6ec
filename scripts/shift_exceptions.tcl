read_db $::env(IN_DB)
set block [ord::get_db_block]

proc fail {message} {
  puts "shift_exceptions: FAIL, $message"
  exit 1
}

if {$block eq "NULL"} {
  fail "$::env(IN_DB) holds no block"
}
set port [$block findBTerm scan_en]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "scan_en has no net"
}

# nets that carry scan_en, through buffers of the tree that repair and placement build
set enable_nets [list [$port getNet]]
set frontier $enable_nets
while {[llength $frontier]} {
  set next {}
  foreach net $frontier {
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![string match BUF* [[$inst getMaster] getName]]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL" && [$output getNet] ni $enable_nets} {
          lappend enable_nets [$output getNet]
          lappend next [$output getNet]
        }
      }
    }
  }
  set frontier $next
}

# The shift constraints cut hold to the data pin of every scan flop, which holds only if
# scan_en selects the scan input of every one of them.
set scan_flops 0
set stray {}
foreach inst [$block getInsts] {
  if {![string match SDF* [[$inst getMaster] getName]]} continue
  incr scan_flops
  set select [$inst findITerm SE]
  if {$select eq "NULL" || [$select getNet] ni $enable_nets} {
    lappend stray [$inst getName]
  }
}
if {$scan_flops == 0} {
  fail "no scan flop in $::env(IN_DB)"
}
if {[llength $stray]} {
  fail "[llength $stray] of $scan_flops scan flops have a scan enable that is not scan_en, e.g. [lindex $stray 0]"
}

# They also cut hold to every synchronizer's first stage, whose output must then reach
# only data pins of scan flops, through gates such as the second stage's reset.
set stages 0
set tied 0
foreach inst [$block getInsts] {
  if {![string match *meta_q_reg [$inst getName]]} continue
  incr stages
  # a reset synchronizer's first stage takes a tie, so no path reaches it
  set data [[$inst findITerm D] getNet]
  if {$data ne "NULL" && [$data getFirstOutput] ne "NULL"
      && [string match TIE* [[[[$data getFirstOutput] getInst] getMaster] getName]]} {
    incr tied
    continue
  }
  set output [$inst findITerm QN]
  if {$output eq "NULL"} {
    set output [$inst findITerm Q]
  }
  set frontier [list [$output getNet]]
  while {[llength $frontier]} {
    set net [lindex $frontier 0]
    set frontier [lrange $frontier 1 end]
    if {$net eq "NULL"} continue
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDF* $master] && $pin eq "D"} continue
      if {[[$load getMaster] isBlock] || [regexp {^(SDF|DFF|DHL|DLL|ICG|ASYNC)} $master]} {
        fail "first stage [$inst getName] reaches $pin of [$load getName] ($master), not the data pin of a scan flop"
      }
      foreach gate_output [$load getITerms] {
        if {[$gate_output isOutputSignal]} {
          lappend frontier [$gate_output getNet]
        }
      }
    }
  }
}
if {$stages == 0} {
  fail "no synchronizer first stage in $::env(IN_DB)"
}
puts "shift_exceptions: pass, $scan_flops scan flops enabled by scan_en, [expr {$stages - $tied}] first stages feed only data pins of scan flops, $tied take a tie"

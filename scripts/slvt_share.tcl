source $::env(KIT_DIR)/kit.tcl
read_db $::env(IN_DB)
set block [ord::get_db_block]
if {$block eq "NULL"} {
  puts "slvt_share: FAIL, $::env(IN_DB) holds no block"
  exit 1
}
set cap $kit(slvt_cap_pct)

# Fill, tap and decap cells have no signal pin. They are counted apart so that
# a filled database does not dilute the share.
set all 0
set logic 0
set slvt_all 0
set slvt_logic 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set signal 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {SIGNAL CLOCK}} {
      set signal 1
      break
    }
  }
  set slvt [string match *_ASAP7_75t_SL [$master getName]]
  incr all
  incr slvt_all $slvt
  if {$signal} {
    incr logic
    incr slvt_logic $slvt
    if {$slvt} {
      dict incr by_master [$master getName]
    }
  }
}
if {$logic == 0} {
  puts "slvt_share: FAIL, $::env(IN_DB) holds no instance with signal pins"
  exit 1
}

set share_logic [expr {100.0 * $slvt_logic / $logic}]
set share_all [expr {100.0 * $slvt_all / $all}]
puts "database                $::env(IN_DB)"
puts [format "instances with signals  %6d, SLVT %6d, %5.1f%%" $logic $slvt_logic $share_logic]
puts [format "all instances           %6d, SLVT %6d, %5.1f%%" $all $slvt_all $share_all]
puts [format "limit                   %5.1f%% of instances" $cap]
if {$slvt_logic} {
  puts "most used SLVT masters"
  set ranked [lsort -integer -decreasing -stride 2 -index 1 $by_master]
  foreach {name count} [lrange $ranked 0 19] {
    puts [format "  %-28s %6d" $name $count]
  }
}

set share [expr {max($share_logic, $share_all)}]
if {$share > $cap} {
  puts [format "slvt_share: FAIL, %.1f%% SLVT against at most %.1f%%" $share $cap]
  exit 1
}
puts [format "slvt_share: PASS, %.1f%% SLVT against at most %.1f%%" $share $cap]

read_db $::env(IN_DB)
set block [ord::get_db_block]

# the first scan flop's enable moves to a net of its own, as if stitching had missed it
foreach inst [$block getInsts] {
  if {[string match SDF* [[$inst getMaster] getName]]} {
    set select [$inst findITerm SE]
    $select disconnect
    $select connect [odb::dbNet_create $block scan_enable_cut]
    puts "scan_enable_cut: [$inst getName]"
    break
  }
}
write_db $::env(OUT_DB)

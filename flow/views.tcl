set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set view_dir $::env(VIEW_DIR)
file mkdir $view_dir

write_abstract_lef -bloat_occupied_layers $view_dir/$::env(TOP).lef
write_verilog $view_dir/$::env(TOP).v

set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(VIEW_SPEF)

# port budgets are written out against this layout's mean clock arrival. with every corner
# loaded, the reference register is the one nearest the mean at all of them.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
write_sdc -no_timestamp $::env(VIEW_DIR)/$::env(TOP)_$::env(VIEW_MODE).sdc

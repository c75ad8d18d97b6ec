set kit_corners {ss}
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
read_sdc $::env(SDC_FUNC)
set_thread_count $::env(NUM_CORES)

# scan flops and clock gates may be sized from here on
unset_dont_use $kit(freed)

# abc strings buffers in chains on high fanout nets, and the outline leaves them out
remove_buffers

# timing-driven mode rebuffers the whole netlist at every reweighting, which took over an hour here at 90,000 cells
set mode {}
if {$::env(GPL_TIMING_DRIVEN)} {
  set mode {-timing_driven -keep_resize_below_overflow 0}
}
global_placement {*}$mode \
  -density $::env(PLACE_DENSITY) \
  -pad_left $::env(PLACE_PAD) \
  -pad_right $::env(PLACE_PAD)

# clock leaves before the chains, so that the chains follow them
source $::env(CLOCK_LEAVES_SCRIPT)

source $::env(FLOW_DIR)/scan_stitch.tcl

estimate_parasitics -placement
report_worst_slack -max -digits 1
report_tns -digits 1
write_db $::env(OUT_DB)
write_def $::env(OUT_DEF)

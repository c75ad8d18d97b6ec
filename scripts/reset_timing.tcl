set kit_corners [list $::env(CORNER)]
source $::env(KIT_DIR)/setup.tcl
read_db $::env(IN_DB)
source $::env(KIT_DIR)/design.tcl
set_thread_count $::env(NUM_CORES)
read_spef $::env(SPEF)
set ::clock_tree_built 1
read_sdc $::env(SDC)

# an assertion runs through the clear-to-output arcs, which the timer leaves out by default
sta::set_preset_clr_arcs_enabled 1

# worst path of each reset edge to each kind of endpoint
# A release ends on the clears of the synchronizer and distribution registers (recovery, removal), and an
# assertion runs through those clears to the data pins of the synchronous resets (setup, hold).
proc endpoint_kind {pin} {
  set name [get_full_name $pin]
  set cell [get_full_name [get_cells -of_objects $pin]]
  foreach kind {meta_q sync_q unit_rst_n} {
    if {[string match "*${kind}*" $cell]} {
      return [expr {[get_property $pin lib_pin_name] eq "D" ? "$kind data" : "$kind clear"}]
    }
  }
  return "other data"
}

set handle [open $::env(OUT) w]
puts $handle "mode $::env(MODE), corner $::env(CORNER), [file tail $::env(IN_DB)] with [file tail $::env(SPEF)]"
puts $handle [format "%-11s %-5s %-5s %-18s %9s %10s  %s" port edge check endpoints count worst_ps "worst endpoint"]
foreach port {rst_core_n rst_ring_n} {
  foreach edge {rise fall} {
    foreach delay {max min} {
      set ends [find_timing_paths -${edge}_from [get_ports $port] -path_delay $delay \
        -group_path_count 100000 -endpoint_path_count 1 -unique_paths_to_endpoint]
      if {![llength $ends]} {
        puts $handle [format "%-11s %-5s %-5s %-18s %9d %10s  %s" $port $edge $delay none 0 - -]
        continue
      }
      set kinds {}
      foreach end $ends {
        set pin [get_property $end endpoint]
        set slack [get_property $end slack]
        dict lappend kinds [endpoint_kind $pin] [list $slack [get_full_name $pin]]
      }
      foreach kind [lsort [dict keys $kinds]] {
        set sorted [lsort -real -index 0 [dict get $kinds $kind]]
        set count [llength $sorted]
        lassign [lindex $sorted 0] slack pin
        puts $handle [format "%-11s %-5s %-5s %-18s %9d %10.1f  %s" $port $edge $delay $kind $count $slack $pin]
      }
    }
  }
}
puts $handle ""

# the worst path of each edge in full
foreach port {rst_core_n rst_ring_n} {
  foreach edge {rise fall} {
    foreach delay {max min} {
      puts $handle "\n$port $edge, $delay"
      close $handle
      report_checks -${edge}_from [get_ports $port] -path_delay $delay -format full_clock_expanded -digits 1 \
        >> $::env(OUT)
      set handle [open $::env(OUT) a]
    }
  }
}
close $handle

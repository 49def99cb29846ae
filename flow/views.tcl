# Hand-off views of the routed slice: the LEF abstract, or the Liberty view of one corner

set view $::env(VIEW)
set_thread_count $::env(THREADS)

# One corner a session: with several loaded, every view would take the slow clock-to-output.
if {$view ne "lef"} {
  foreach lib [concat $::env(CORNER_LIBS) $::env(MEMORY_LIBS)] {
    read_liberty $lib
  }
}
read_db $::env(CHECKPOINT)

# The abstract blocks every routing layer over the slice. Its supply pins are the M6 straps.
if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

# The views' SDC has no driving cells on the ports, which would add their delay to every arc.
set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name are_slice_$view -cell_name are_slice $::env(VIEW_FILE)

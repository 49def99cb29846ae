# Hand-off views of the routed top: the LEF abstract, or the Liberty view of one corner

set view $::env(VIEW)
set_thread_count $::env(THREADS)

# One corner a session, as for the slice's views.
if {$view ne "lef"} {
  foreach lib [concat $::env(CORNER_LIBS) $::env(MEMORY_LIBS)] {
    read_liberty $lib
  }
}
read_db $::env(CHECKPOINT)

if {$view eq "lef"} {
  write_abstract_lef -bloat_occupied_layers $::env(VIEW_FILE)
  exit
}

set ::clock_tree_built 1
read_sdc $::env(VIEW_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(VIEW_SPEF)
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name are_top_$view -cell_name are_top $::env(VIEW_FILE)

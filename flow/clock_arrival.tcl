# Mean clock arrival at the registers of a routed level, in one mode and one corner

set_thread_count $::env(THREADS)

foreach lib [concat $::env(CORNER_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}
read_db $::env(CHECKPOINT)

# The mode's own constraints, drivers and derates included, then the level's parasitics.
set ::clock_tree_built 1
read_sdc $::env(ARRIVAL_SDC)
set_propagated_clock [all_clocks]
read_spef $::env(ARRIVAL_SPEF)

set channel [open $::env(ARRIVAL_FILE) w]
foreach clock [lsort [lmap clock [all_clocks] {get_name $clock}]] {
  set arrival [format %.1f [mean_clock_arrival $clock]]
  puts "mean clock arrival $clock: $arrival"
  puts $channel "$clock $arrival"
}
close $channel

# Slice abstract for the top: a LEF, or the Liberty view of one corner
#   VIEW=lef|slow|fast|typical, CORNER_LIBS, CHECKPOINT, VIEW_SDC and VIEW_FILE from the environment

set view $::env(VIEW)
set_thread_count $::env(THREADS)

# One corner per session, or the fast view would take the slow clock-to-output.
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

read_sdc $::env(VIEW_SDC)
source $::env(PLATFORM)/setRC.tcl
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
write_timing_model -library_name are_slice_$view -cell_name are_slice $::env(VIEW_FILE)

# Settings, slow and fast views and the checkpoint named by $checkpoint

source $::env(SETTINGS)
set_thread_count $::env(THREADS)
if {[info exists ::env(STAGE_HOOK)] && [info exists ::env(STAGE)]} {
  source $::env(STAGE_HOOK)
}

# The memories have a typical view only, which serves both corners.
define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty -corner fast $lib
}

read_db $::env(RESULTS)/$checkpoint.odb
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl

proc save_checkpoint {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

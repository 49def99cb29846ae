# Settings, slow-corner views and the checkpoint named by $checkpoint

source $::env(SETTINGS)
set_thread_count $::env(THREADS)
if {[info exists ::env(STAGE_HOOK)] && [info exists ::env(STAGE)]} {
  source $::env(STAGE_HOOK)
}

foreach lib [concat $::env(SS_LIBS) $::env(MEMORY_LIBS)] {
  read_liberty $lib
}

if {[info exists checkpoint]} {
  read_db $::env(RESULTS)/$checkpoint.odb
  read_sdc $::env(SDC)
  source $::env(PLATFORM)/setRC.tcl
}

proc save_checkpoint {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

# Every supply pin is on its net and each supply net is whole, or the stage fails.
proc check_supplies {nets} {
  set open 0
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        incr open
      }
    }
  }
  if {$open} {
    error "$open supply pins are on no net"
  }
  foreach net $nets {
    if {[catch {check_power_grid -net $net} whole] || !$whole} {
      error "supply net $net is not whole"
    }
  }
}

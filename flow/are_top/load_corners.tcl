# Settings, slow and fast views with the slice's own view at each, and the checkpoint named by $checkpoint

source $::env(SETTINGS)
set_thread_count $::env(THREADS)
if {[info exists ::env(STAGE_HOOK)] && [info exists ::env(STAGE)]} {
  source $::env(STAGE_HOOK)
}

define_corners slow fast
foreach lib [concat $::env(SS_LIBS) $::env(SLICE_SLOW_LIB)] {
  read_liberty -corner slow $lib
}
foreach lib [concat $::env(FF_LIBS) $::env(SLICE_FAST_LIB)] {
  read_liberty -corner fast $lib
}

# Once the tree stands the port delays count from a register pin, and the timer then takes
# an input with no load (the reserved configuration bits) for an untimed end. Such inputs
# drop their delay. The pin is the register nearest the mean clock arrival on the parasitics
# loaded when the constraints are read, so each stage reads them again once its estimates
# or extracted parasitics are in. Read before any, the ECO counted the ports from a register
# 20 ps away from the mean at the fast corner and 27 ps at the slow one, padded out_ready
# with a hold buffer that sign-off found 17 to 23 ps too much, and left its setup 25 to 39 ps
# short.
proc read_constraints {} {
  read_sdc $::env(SDC)
  if {![info exists ::clock_tree_built] || !$::clock_tree_built} return
  set_propagated_clock [all_clocks]
  foreach port [all_inputs] {
    set net [[ord::get_db_block] findNet [get_full_name $port]]
    if {$net ne "NULL" && ![llength [$net getITerms]]} {
      unset_input_delay -clock [get_clocks clk] $port
    }
  }
}

read_db $::env(RESULTS)/$checkpoint.odb
read_constraints
source $::env(PLATFORM)/setRC.tcl
foreach {layer ohms} $VIA_RESISTANCE {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# scan_en is held in both sign-off modes. Hold repair frees it, so that the shift paths from
# each flop to the next one's scan input get repaired too, timed from the mean arrival of
# clk like the other ports. Its paths into the three ref_clk flops are left out, because the
# two clocks have no phase relation and the enable changes only under a stopped clock.
proc free_scan_enable {} {
  global SCAN_ENABLE_PORT SCAN_ENABLE_DELAY
  set port [get_ports $SCAN_ENABLE_PORT]
  unset_case_analysis $port
  set_input_delay {*}[at_mean_arrival clk] $SCAN_ENABLE_DELAY $port
  set_false_path -from $port -to [get_clocks ref_clk]
}

proc hold_scan_enable {} {
  global SCAN_ENABLE_PORT
  set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
}

# Hold repair with the given cells let in for the repair
proc repair_hold {delay_cells args} {
  if {[llength $delay_cells]} {
    unset_dont_use $delay_cells
  }
  repair_timing -hold {*}$args
  if {[llength $delay_cells]} {
    set_dont_use $delay_cells
  }
}

proc save_checkpoint {name} {
  write_db $::env(RESULTS)/$name.odb
  write_def $::env(RESULTS)/$name.def
}

# Clock balance and timing repair on the routed top, with extracted parasitics

set ::clock_tree_built 1
set checkpoint 9_route
source $::env(LEVEL_DIR)/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/clock_balance.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

proc extract {name} {
  extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
  write_spef $::env(RESULTS)/$name.spef
  read_spef -corner slow $::env(RESULTS)/$name.spef
  read_spef -corner fast $::env(RESULTS)/$name.spef
  read_constraints
}

# before
extract 9_eco_before
report_arrivals
report_worst_slack -max
report_worst_slack -min
report_tns

# edits
# The estimates of the clock tree stage leave the register trees some 20 to 40 ps off the
# extracted slices. The chains are set once more from the extraction, and slew, setup and
# hold are repaired on it. Each chain keeps one buffer: where the last one went, the feed
# wire of the west strip's taps was routed again through the channel's mouth, and the
# detailed router did not close there.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
global_route -start_incremental
balance_taps {} 1 1
# Slew and load limits first, with a margin: a repair buffer that drove 20 loads along the
# channel left its loads 1.6 ps over the 320 ps limit at sign-off.
repair_design -slew_margin 5 -cap_margin 5
repair_timing -setup
free_scan_enable
repair_hold {} -hold_margin 8 -setup_margin 15 -max_buffer_percent 80
hold_scan_enable
detailed_placement
check_placement -verbose
source $::env(ROUTE_HOOK)
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS
global_connect

# out_ready
# The slices' out_ready ports have hold and setup windows that lie close together. Sign-off
# counts their budgets from the register nearest the mean clock arrival of each corner in
# turn, while the flow, with both corners loaded, counts from one register for both. On
# the same database the flow read their hold 7 to 11 ps better and their setup 11 ps worse
# than sign-off. A port under PORT_HOLD_MARGIN of hold on the extracted routes, with more
# than PORT_SETUP_ROOM of setup, takes a small SLVT buffer at the slice's pin, at most two,
# and the router joins them. Each costs some 17 ps of setup for 8 ps of hold; the SLVT
# buffer has the lowest ratio of slow to fast delay of the kit's buffers.
set PORT_HOLD_MARGIN 13.0
set PORT_SETUP_ROOM 7.0
set PORT_DELAY_BUFFER BUFx2_ASAP7_75t_SL
set PORT_DELAY_LIMIT 2
extract 9_eco_routed
# The top keeps SLVT cells out of its repairs; these few buffers are let in by name.
unset_dont_use $PORT_DELAY_BUFFER
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set slices {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $SLICE_MASTER} {
    lappend slices [$inst getName]
  }
}

# The port buffer in front of each out_ready pin takes the SLVT cell of its size. An RVT
# BUFx2 there cost 31 ps of setup for 12 ps of hold, the SLVT one 20 ps for 9 ps. The
# cells keep their footprint and routes.
foreach cell [lindex [out_ready_cells] 1] {
  set inst [$block findInst $cell]
  set master [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[RL]$} $master _ASAP7_75t_SL fast_master]} {
    replace_cell $inst $fast_master
  }
}

set padded {}
foreach slice [lsort $slices] {
  set pin [get_pins $slice/out_ready]
  for {set count 0} {$count < $PORT_DELAY_LIMIT} {incr count} {
    set hold [get_property [lindex [find_timing_paths -to $pin -path_delay min] 0] slack]
    set setup [get_property [lindex [find_timing_paths -to $pin -path_delay max] 0] slack]
    puts [format "out_ready: %s hold %.1f ps, setup %.1f ps" $slice $hold $setup]
    if {$hold >= $PORT_HOLD_MARGIN || $setup <= $PORT_SETUP_ROOM} break
    set net [[[$block findInst $slice] findITerm out_ready] getNet]
    lassign [[[$net getFirstOutput] getInst] getLocation] x y
    insert_buffer -buffer_cell $PORT_DELAY_BUFFER -load_pins $pin -location [list [expr {$x / double($dbu)}] \
      [expr {$y / double($dbu)}]] -buffer_name ${slice}_out_ready_delay -net_name ${slice}_out_ready_delay_net
  }
  if {$count} {
    lappend padded $slice $count
  }
}
set_dont_use $PORT_DELAY_BUFFER
if {[llength $padded]} {
  puts "out_ready: delay buffers [join $padded {, }]"
  global_route -start_incremental
  detailed_placement
  check_placement -verbose
  # The nets from the port buffer to the pin are routed anew.
  foreach {slice count} $padded {
    set net [[[$block findInst $slice] findITerm out_ready] getNet]
    for {set index 0} {$index <= $count} {incr index} {
      if {[$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
      set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
    }
  }
  global_route -end_incremental -congestion_report_file $reports/congestion_eco_ports.rpt
  detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
    -output_drc $reports/eco_ports_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS
  global_connect
}
save_checkpoint 9_eco

# after
extract 9_eco
report_arrivals
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

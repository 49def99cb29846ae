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

# input ports
# Sign-off counts the input budgets from the mean clock arrival of the top's registers, the
# flat check from the chip's, which the slices decide. On the same layout the flat check read
# the top's registers 19.2 ps after the chip's mean at the fast corner and failed hold by
# 9.3 ps on configuration inputs that sign-off passed by 9.0 ps. So every input path with
# less hold slack than PORT_HOLD_MARGIN takes delay cells at its register, and both readings
# are met. With the top's registers within 5.1 ps of the chip's mean (layout of commit
# 664f96d), a margin of 15 ps left the flat check 0.5 ps of hold on the configuration inputs,
# so it reads those paths some 14.5 ps below this stage. A margin of 20 ps leaves them 7.4 ps
# there, above the 4 to 6 ps by which flat hold inside a block can fall short of its own, with
# 2,442 delay cells, where 25 ps took 3,459 (run hold_margin).
set PORT_HOLD_MARGIN 20.0
set PORT_HOLD_CELL HB1xp67_ASAP7_75t_R
set PORT_HOLD_LIMIT 8
# A delay cell costs some 36 ps at the slow corner. On nack_ready one was put at the endpoint
# of a path with less setup slack than that, and the top missed setup by 10.9 ps; left out
# there, the flat check missed hold by 1.0 ps. So the cell goes on the hold path's last load
# pin whose setup slack, over every path through it, is at least PORT_HOLD_SETUP_MARGIN: on
# that path the short branch into the NACK merge's select, beside the critical one.
set PORT_HOLD_SETUP_MARGIN 45.0
# The load pin nearest the endpoint of a hold path that can take a delay cell, or none. The
# port's own buffer keeps its place on the port.
proc port_hold_pin {path} {
  global PORT_HOLD_SETUP_MARGIN
  set pins {}
  foreach point [get_property $path points] {
    set pin [get_property $point pin]
    if {[get_property $pin is_port] || [get_property $pin direction] ne "input"} continue
    lappend pins $pin
  }
  foreach pin [lreverse [lrange $pins 1 end]] {
    if {[get_property $pin slack_max] >= $PORT_HOLD_SETUP_MARGIN} {
      return $pin
    }
  }
  return {}
}
unset_dont_use $PORT_HOLD_CELL
set padded 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $CORNER_PINS || $name eq $SCAN_ENABLE_PORT} continue
  for {set count 0} {$count < $PORT_HOLD_LIMIT} {incr count} {
    set paths [find_timing_paths -from $port -path_delay min -group_path_count 1]
    if {![llength $paths] || [get_property [lindex $paths 0] slack] >= $PORT_HOLD_MARGIN} break
    set pin [port_hold_pin [lindex $paths 0]]
    if {![llength $pin]} {
      puts "input ports: $name keeps [format %.1f [get_property [lindex $paths 0] slack]] ps of hold, no pin on its path has the setup slack for a delay cell"
      break
    }
    insert_buffer -buffer_cell $PORT_HOLD_CELL -load_pins $pin \
      -buffer_name port_hold -net_name port_hold_net
    incr padded
  }
}
set_dont_use $PORT_HOLD_CELL
puts "input ports: $padded delay cells for hold"
detailed_placement
check_placement -verbose
source $::env(ROUTE_HOOK)
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS
global_connect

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

# Clock balance and timing repair on the routed top, with extracted parasitics

set ::clock_tree_built 1
set checkpoint 9_route
source $::env(LEVEL_DIR)/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
source $::env(LEVEL_DIR)/clock_balance.tcl
set reports $::env(RESULTS)/reports
file mkdir $reports

source flow/extract.tcl
source flow/hold_repair.tcl
source $::env(LEVEL_DIR)/hold_margins.tcl
proc extract {name} {
  extract_spef $name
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
# The input margin counts the offset of the top's registers on the balanced trees.
set PORT_HOLD_MARGIN [input_hold_margin]
# Slew and load limits first, with a margin: a repair buffer that drove 20 loads along the
# channel left its loads 1.6 ps over the 320 ps limit at sign-off. scan_en is freed for it,
# since a held input passes no slew: a branch to the NACK merge's FIFO left ten SE pins at
# 347 ps at sign-off, where the flow read 144 ps.
free_scan_enable
repair_design -slew_margin 5 -cap_margin 5
hold_scan_enable
# Hold cells that the clock tree stage placed on its estimates and whose paths keep the margin
# without them are taken back.
free_scan_enable
trim_hold_cells 0.0
hold_scan_enable
# Setup keeps ECO_SETUP_MARGIN (hold_margins.tcl).
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
# Hold at ECO_HOLD_MARGIN on every path but the ingress inputs', which the input ports'
# delay cells below serve with one cell a path.
set ingress [get_ports $INGRESS_INPUTS]
set_false_path -hold -from $ingress
free_scan_enable
repair_hold {} -hold_margin $ECO_HOLD_MARGIN -setup_margin $ECO_SETUP_MARGIN -max_buffer_percent 80
unset_path_exceptions -hold -from $ingress
# The repair also pads paths that meet the margin narrowly (RSZ-9495): cells whose paths keep
# the margin without them are taken back again.
trim_hold_cells 0.0
hold_scan_enable

# input ports
# Every input path with less hold slack than PORT_HOLD_MARGIN (hold_margins.tcl) takes a delay
# cell at its register or slice pin, of the size that it lacks.
# A delay cell costs some 36 ps at the slow corner. On nack_ready one was put at the endpoint
# of a path with less setup slack than that, and the top missed setup by 10.9 ps; left out
# there, the flat check missed hold by 1.0 ps. So the cell goes on the hold path's last load
# pin whose setup slack, over every path through it, is at least PORT_HOLD_SETUP_MARGIN: on
# that path the short branch into the NACK merge's select, beside the critical one. A larger
# cell stays only where it leaves PORT_HOLD_SETUP_GUARD of setup slack at its output.
set PORT_HOLD_SETUP_MARGIN 45.0
set PORT_HOLD_SETUP_GUARD 30.0
set PORT_HOLD_LIMIT 8
set padded_ports {}
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {$name in $CORNER_PINS || $name eq $SCAN_ENABLE_PORT} continue
  lappend padded_ports $port
}
pad_input_hold $padded_ports $PORT_HOLD_MARGIN $PORT_HOLD_CELLS $PORT_HOLD_SETUP_MARGIN $PORT_HOLD_SETUP_GUARD $PORT_HOLD_LIMIT
detailed_placement
check_placement -verbose
source $::env(ROUTE_HOOK)
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS

# The routes of the new cells move the slacks by a few ps, so hold cells that the routed
# paths no longer need are taken back once more, and their nets routed again.
extract 9_eco_trim
set PORT_HOLD_MARGIN [input_hold_margin]
global_route -start_incremental
free_scan_enable
trim_hold_cells 0.0
hold_scan_enable
source $::env(ROUTE_HOOK)
global_route -end_incremental -congestion_report_file $reports/congestion_eco_trim.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_trim_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS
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

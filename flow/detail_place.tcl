# Port buffers, electrical repair and detailed placement

set checkpoint 6_scan_stitch
source flow/load.tcl

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
estimate_parasitics -placement

# scan_en is held constant in both sign-off modes, which hides its fanout from repair.
# Here it is timed as an input instead, so that it gets a buffer tree. It changes only
# between shift and capture, under the slow shift clock, so it arrives at the clock edge.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set_input_delay -clock clk $SCAN_ENABLE_DELAY [get_ports $SCAN_ENABLE_PORT]

buffer_ports -inputs -outputs
repair_design

detailed_placement

# Legalisation and the port buffers cost paths up to 16 ps that global placement did not see.
repair_timing -setup -setup_margin 5
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect
check_supplies {VDD VSS}

# Reports are in functional mode again.
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
estimate_parasitics -placement
set reports $::env(RESULTS)/reports
file mkdir $reports
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/place_setup.rpt
report_checks -path_delay min -group_path_count 5 -digits 1 > $reports/place_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/place_electrical.rpt
save_checkpoint 7_place

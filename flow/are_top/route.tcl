# Global route, timing repair on the routes and detailed route

set ::clock_tree_built 1
set checkpoint 8_cts
source $::env(LEVEL_DIR)/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
set_extraction_rules_file $::env(PLATFORM)/rcx_patterns.rules
set reports $::env(RESULTS)/reports
file mkdir $reports

# global route
# Signals and clocks use M2 to M7, and M8 and M9 carry the grid alone. The hook keeps the
# trunk on M6 and M7 and routes it first.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
source $::env(ROUTE_HOOK)
global_route -congestion_report_file $reports/congestion.rpt -verbose

# setup repair on the global routes
# Hold waits for the extracted layout, in the ECO stage, since the estimates here leave the
# slices' clock pins 10 to 30 ps off and hold at the ports turns on that.
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
repair_timing -setup
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports/congestion_repaired.rpt
check_placement -verbose

# antennas
# The kit's LEF states no antenna rules, so this finds nothing to repair unless that changes.
set antenna_nets [check_antennas -report_file $reports/antenna.rpt]
if {$antenna_nets} {
  error "$antenna_nets nets break antenna rules, and the kit has no diode cell"
}

# detailed route
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/route_drc.rpt -verbose 1 {*}$::DETAILED_ROUTE_ARGS
save_checkpoint 9_route

# reports on the routes
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/9_route.spef
read_spef -corner slow $::env(RESULTS)/9_route.spef
read_spef -corner fast $::env(RESULTS)/9_route.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

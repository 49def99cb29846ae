# Global route, timing repair on the routes and detailed route

set ::clock_tree_built 1
set checkpoint 8_cts
source flow/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
set reports $::env(RESULTS)/reports
file mkdir $reports

# global route
# A quarter of every layer is held back for the detailed router. At that share about 27% of
# the tracks are in use, and the few edges left one track over it, by the pins on the south
# edge, still have free tracks that the detailed router takes. M2 at 17% leaves room for the
# pin access of the dense rows.
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER -clock $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER
set_global_routing_layer_adjustment $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER 0.25
global_route -congestion_report_file $reports/congestion.rpt -verbose

# timing repair on the global routes
# scan_en is freed for hold repair of the shift paths, as after the clock tree.
estimate_parasitics -global_routing
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set_input_delay {*}[at_mean_arrival clk] $SCAN_ENABLE_DELAY [get_ports $SCAN_ENABLE_PORT]
report_worst_slack -max
report_worst_slack -min
repair_timing -setup
# The ingress inputs are left to the ECO stage (hold_margins.tcl).
source $::env(LEVEL_DIR)/hold_margins.tcl
set_false_path -hold -from [get_ports $INGRESS_INPUTS]
repair_timing -hold -hold_margin 10
unset_path_exceptions -hold -from [get_ports $INGRESS_INPUTS]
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
  -output_drc $reports/route_drc.rpt -verbose 1
save_checkpoint 9_route

# reports on the routes
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
source flow/extract.tcl
extract_spef 9_route
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/route_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/route_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/route_electrical.rpt

# Timing ECO on the routed slice, judged on its extracted parasitics

set ::clock_tree_built 1
set checkpoint 9_route
source flow/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
set reports $::env(RESULTS)/reports
file mkdir $reports

# parasitics of the routes
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/9_eco_routed.spef
read_spef $::env(RESULTS)/9_eco_routed.spef

# scan_en is freed for hold repair of the shift paths, as in the earlier stages.
unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
set_input_delay {*}[at_mean_arrival clk] $SCAN_ENABLE_DELAY [get_ports $SCAN_ENABLE_PORT]
report_worst_slack -max
report_worst_slack -min

# repair
# Sign-off has read the ingress ports' hold up to 8 ps worse than this session does, since
# each session takes another register as the mean clock arrival. The margins keep the usual
# part of that in hand without padding every ingress bit again.
set ECO_SETUP_MARGIN 5
set ECO_HOLD_MARGIN 5
global_route -start_incremental
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# route of the changed nets
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_drc.rpt -verbose 1
save_checkpoint 9_eco

# reports on the routes
set_case_analysis 0 [get_ports $SCAN_ENABLE_PORT]
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(RESULTS)/9_eco.spef
read_spef $::env(RESULTS)/9_eco.spef
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

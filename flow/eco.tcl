# Timing ECO on the routed slice, judged on its extracted parasitics

set ::clock_tree_built 1
set checkpoint 9_route
source flow/load_corners.tcl

set_dont_use $DONT_USE_CELLS
set_propagated_clock [all_clocks]
set reports $::env(RESULTS)/reports
file mkdir $reports

source flow/extract.tcl
source flow/hold_repair.tcl
source $::env(LEVEL_DIR)/hold_margins.tcl

# The port budgets count from the register nearest the mean clock arrival on the parasitics
# loaded when the constraints are read, so they are read again with each extraction, as
# sign-off reads them. Read before any parasitics, the stage counted the ports from a
# register 6.4 ps before sign-off's at the fast corner and gave the ingress and job table
# inputs 55 hold cells that their paths kept the margin without (run release_1_5).
# scan_en is then freed for hold repair of the shift paths, as in the earlier stages.
proc extract_and_constrain {name} {
  global SCAN_ENABLE_PORT SCAN_ENABLE_DELAY
  extract_spef $name
  read_sdc $::env(SDC)
  set_propagated_clock [all_clocks]
  unset_case_analysis [get_ports $SCAN_ENABLE_PORT]
  set_input_delay {*}[at_mean_arrival clk] $SCAN_ENABLE_DELAY [get_ports $SCAN_ENABLE_PORT]
}

# parasitics of the routes
extract_and_constrain 9_eco_routed
report_worst_slack -max
report_worst_slack -min

# repair
# Hold cells that the earlier stages placed on their estimates and whose paths keep the
# margin without them are taken back first (trim_hold_cells, hold_repair.tcl). Then setup,
# then hold at ECO_HOLD_MARGIN on every path but the ingress inputs', which take delay cells
# sized to what each lacks below PORT_HOLD_MARGIN (hold_margins.tcl).
set ECO_SETUP_MARGIN 5
global_route -start_incremental
trim_hold_cells 0.0
repair_timing -setup -setup_margin $ECO_SETUP_MARGIN
set ingress [get_ports $INGRESS_INPUTS]
set_false_path -hold -from $ingress
repair_timing -hold -hold_margin $ECO_HOLD_MARGIN
unset_path_exceptions -hold -from $ingress
# The repair also pads paths that meet the margin narrowly (RSZ-9495), some 400 cells whose
# paths kept over 20 ps above the margin once routed: those are taken back again.
trim_hold_cells 0.0
pad_input_hold $ingress $PORT_HOLD_MARGIN $PORT_HOLD_CELLS 45.0 15.0 4
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports/congestion_eco.rpt

# route of the changed nets
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_drc.rpt -verbose 1

# The routes of the new cells move the slacks by a few ps, so hold cells that the routed
# paths no longer need are taken back once more, and their nets routed again.
extract_and_constrain 9_eco_trim
global_route -start_incremental
trim_hold_cells 0.0
global_route -end_incremental -congestion_report_file $reports/congestion_eco_trim.rpt
detailed_route -bottom_routing_layer $MIN_ROUTING_LAYER -top_routing_layer $MAX_ROUTING_LAYER \
  -output_drc $reports/eco_trim_drc.rpt -verbose 1
save_checkpoint 9_eco

# reports on the routes
extract_spef 9_eco
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/eco_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/eco_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/eco_electrical.rpt

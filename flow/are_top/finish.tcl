# Fill, supplies, the final database, netlist and parasitics

set ::clock_tree_built 1
set checkpoint $::env(ROUTED)
source $::env(LEVEL_DIR)/load_corners.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

# fill
# Each gap takes fillers and decaps of the threshold voltage of the cells beside it, the
# larger first. The few SLVT cells of the synthesized top need SLVT fill beside them.
set fillers {}
foreach vt {R L SL} {
  foreach size {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLER FILLERxp5} {
    lappend fillers ${size}_ASAP7_75t_$vt
  }
}
filler_placement $fillers
global_connect
check_placement -verbose
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# The router's patches are dropped by extraction, so the database is written first.
save_checkpoint final
write_verilog -remove_cells [concat $fillers $TAP_CELL_NAME] $::env(RESULTS)/final.v

# parasitics and timing
set_propagated_clock [all_clocks]
source flow/extract.tcl
extract_spef final
read_constraints
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_clock_latency
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

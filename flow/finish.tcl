# Fill, supplies, the final database, netlist and parasitics

set ::clock_tree_built 1
set checkpoint $::env(ROUTED)
source flow/load_corners.tcl

set reports $::env(RESULTS)/reports
file mkdir $reports

# fill
# Fillers and decaps of all three threshold voltages are offered, the larger first, which
# keeps the fill to about 57,000 cells where one- and two-site fillers alone took 300,000.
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
write_verilog -remove_cells [concat $fillers TAPCELL_ASAP7_75t_R] $::env(RESULTS)/final.v

# parasitics and timing
source flow/extract.tcl
extract_spef final
report_design_area
report_worst_slack -max
report_worst_slack -min
report_tns
report_checks -path_delay max -group_path_count 20 -fields {fanout cap slew} -digits 1 > $reports/final_setup.rpt
report_checks -path_delay min -group_path_count 20 -digits 1 > $reports/final_hold.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/final_electrical.rpt

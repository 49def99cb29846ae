# Synthesis of the chip top at the slow corner, with the slices as black boxes

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
# The slice's Liberty view comes last and gives the black boxes their timing.
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# The same cells are barred as in the slice, so that every flop has a scan twin.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*}

# Registers keep their names and polarity for the sign-off RTL check and the equivalence
# check. scan_out is tied low in the RTL until the chains are stitched.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(SYNTH_TOP) -blackbox $::env(SYNTH_BLACKBOX) $::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_netlist $out/$::env(SYNTH_TOP).v

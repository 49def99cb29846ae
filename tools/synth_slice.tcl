# Synthesis of the slice at the slow corner

set out $::env(SYNTH_DIR)
set_thread_count $::env(THREADS)

# libraries
foreach lib $::env(SYNTH_LIBS) {
  read_liberty $lib
}

# Flops are mapped to cells that have a scan twin (DFFHQx4 has none), and scan flops,
# clock gates and asynchronous or negative-edge flops come only from the RTL or the scan step.
set_dont_use {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* DFFASR* DFFL* DHL* DLL*}

# Sign-off pairs the netlist's registers with the RTL's by name, so none is dropped or joined
# for being constant or equal from reset, and each stores its value, never the complement.
set_register_policy keep
set_keep_registers
set_design_rules -same_polarity

# design
read_rtl -top $::env(SYNTH_TOP) $::env(SYNTH_SOURCES)
read_sdc -read_dir /opt/signoff $::env(SYNTH_SDC)

synthesize -stages $out/stages

report_results
report_cell_usage > $out/cells.rpt
report_checks -path_count 20 > $out/paths.rpt
report_wns > $out/wns.rpt
report_tns >> $out/wns.rpt
write_netlist $out/$::env(SYNTH_TOP).v

# Netlist of a checkpoint for the equivalence check, without the scan outputs and taps

read_db $::env(EQUIV_CHECKPOINT)
set block [ord::get_db_block]
foreach bterm [$block getBTerms] {
  if {[string match {scan_out*} [$bterm getName]]} {
    odb::dbBTerm_destroy $bterm
  }
}
write_verilog -remove_cells {TAPCELL*} $::env(EQUIV_NETLIST)

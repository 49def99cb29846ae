# Verilog netlist of a DEF, for simulation and netlist checks
#   NETLIST_DEF=x.def NETLIST_FILE=x.v openroad -exit -no_init scripts/def_netlist.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_def $::env(NETLIST_DEF)
write_verilog $::env(NETLIST_FILE)

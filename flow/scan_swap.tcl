# Scan swap

set checkpoint 3_pdn
source flow/load.tcl

set db [ord::get_db]
set block [ord::get_db_block]
set scan_enable [[$block findBTerm $SCAN_ENABLE_PORT] getNet]

# Each DFFHQN becomes the SDFH of the same drive and threshold voltage, with SE on scan_en.
# Until the stitch, SI takes the flop's own QN, which keeps every endpoint timed and pulls on
# no other cell. The kit has no scan flop with an asynchronous reset, and DFFHQx4 none at all,
# so any other flop in the netlist is an error.
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential]} continue
  set master_name [$master getName]
  if {[regexp {^ICG} $master_name]} continue
  if {![regexp {^DFFHQNx(\d)_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    error "scan swap: [$inst getName] is a $master_name, which has no scan twin"
  }
  set scan_master [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]

  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  if {[dict get $nets QN] eq "NULL"} {
    dict set nets QN [odb::dbNet_create $block "${name}_scan"]
  }
  set status [$inst getPlacementStatus]
  lassign [$inst getLocation] x y
  set orient [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan_flop [odb::dbInst_create $block $scan_master $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  [$scan_flop findITerm SI] connect [dict get $nets QN]
  if {$status ne "NONE"} {
    $scan_flop setOrient $orient
    $scan_flop setLocation $x $y
    $scan_flop setPlacementStatus $status
  }
  incr swapped
}
global_connect
check_supplies {VDD VSS}
puts "scan swap: $swapped flops"

save_checkpoint 4_scan_swap

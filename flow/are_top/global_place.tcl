# Global placement round the slices, timing and routability driven

set checkpoint 4_scan_swap
source flow/load.tcl

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

source $::env(LEVEL_DIR)/link_registers.tcl
source $::env(LEVEL_DIR)/west_logic.tcl

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY
foreach blockage $mouth_blockages {
  odb::dbBlockage_destroy $blockage
}

# The top's paths are mostly wire across the die (the job table broadcast and the NACK
# links), which the placer's own repair leaves on weak buffers, so they are repaired here.
estimate_parasitics -placement
repair_timing -setup
report_worst_slack -max
report_tns
save_checkpoint 5_global_place

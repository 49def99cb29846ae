# Global placement, timing and routability driven

set checkpoint 4_scan_swap
source flow/load.tcl

set_dont_use $DONT_USE_CELLS
set_routing_layers -signal $MIN_ROUTING_LAYER-$MAX_ROUTING_LAYER

global_placement -timing_driven -routability_driven -density $PLACE_DENSITY

estimate_parasitics -placement
report_worst_slack -max
report_tns
save_checkpoint 5_global_place

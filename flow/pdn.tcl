# Power grid

set checkpoint 2_floorplan
source flow/load.tcl

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# standard cells
# The M6 straps are the slice's supply pins, onto which the top drops its own grid.
lassign $PDN_M5_STRAP m5_width m5_spacing m5_pitch m5_offset
lassign $PDN_M6_STRAP m6_width m6_spacing m6_pitch m6_offset
define_pdn_grid -name core -voltage_domains CORE -pins $PDN_PIN_LAYER
add_pdn_stripe -grid core -layer M1 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -followpins
add_pdn_stripe -grid core -layer M5 -width $m5_width -spacing $m5_spacing -pitch $m5_pitch -offset $m5_offset
add_pdn_stripe -grid core -layer M6 -width $m6_width -spacing $m6_spacing -pitch $m6_pitch -offset $m6_offset
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# memories
# Their supply pins are M4 bars, which the core's M5 straps cross and pick up.
define_pdn_grid -name memories -voltage_domains CORE -macro -default -halo $MACRO_PLACE_HALO
add_pdn_connect -grid memories -layers {M4 M5}

pdngen
check_supplies {VDD VSS}
save_checkpoint 3_pdn

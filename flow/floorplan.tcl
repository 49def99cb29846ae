# Floorplan with macros and pins

source flow/load.tcl

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_verilog $::env(RESULTS)/1_synth.v
link_design $::env(DESIGN)
read_sdc $::env(SDC)
source $::env(PLATFORM)/setRC.tcl

# die and core
# The core is the die less CORE_MARGIN, cut down to whole sites and rows.
set site_width 0.054
set row_height 0.27
lassign $DIE_SIZE die_width die_height
set core_width [expr {floor(($die_width - 2 * $CORE_MARGIN) / $site_width) * $site_width}]
set core_height [expr {floor(($die_height - 2 * $CORE_MARGIN) / $row_height) * $row_height}]
set core_x [expr {$CORE_MARGIN}]
set core_y [expr {$CORE_MARGIN}]
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_x $core_y [expr {$core_x + $core_width}] [expr {$core_y + $core_height}]]
source $::env(PLATFORM)/make_tracks.tcl

source $::env(LEVEL_DIR)/macros.tcl
source $::env(LEVEL_DIR)/pins.tcl

# taps
# Row pieces shorter than TAP_ROW_MIN_WIDTH beside a macro would get no tap, so they are dropped.
tapcell -distance $TAPCELL_DISTANCE -tapcell_master $TAP_CELL_NAME -endcap_master $TAP_CELL_NAME \
  -halo_width_x [lindex $MACRO_PLACE_HALO 0] -halo_width_y [lindex $MACRO_PLACE_HALO 1] \
  -row_min_width $TAP_ROW_MIN_WIDTH

report_design_area
save_checkpoint 2_floorplan

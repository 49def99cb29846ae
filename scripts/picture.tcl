# Layout picture from a DEF (PICTURE_DEF, PICTURE_PNG, PICTURE_OPTIONS, PICTURE_RESOLUTION and
# PICTURE_AREA from the environment)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set options {}
foreach option $::env(PICTURE_OPTIONS) {
  lappend options -display_option $option
}
# PICTURE_AREA, if given, is the window to draw: x0 y0 x1 y1 in microns.
if {[info exists ::env(PICTURE_AREA)]} {
  lappend options -area $::env(PICTURE_AREA)
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

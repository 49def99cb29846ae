# Layout picture from a DEF (PICTURE_DEF, PICTURE_PNG, PICTURE_OPTIONS and PICTURE_RESOLUTION from the environment)

read_lef $::env(TECH_LEF)
foreach lef [concat $::env(CELL_LEFS) $::env(MEMORY_LEFS)] {
  read_lef $lef
}
read_def $::env(PICTURE_DEF)
set options {}
foreach option $::env(PICTURE_OPTIONS) {
  lappend options -display_option $option
}
save_image -resolution $::env(PICTURE_RESOLUTION) {*}$options $::env(PICTURE_PNG)

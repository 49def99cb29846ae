# Parasitics of a DEF, extracted with the kit's rules and the cut resistances of the settings
#   EXTRACT_DEF, EXTRACT_SPEF, EXTRACT_LEFS, EXTRACT_RULES

# The kit's LEF gives its cuts no resistance. These are the ohms of one cut of each layer
# that the top's settings give as VIA_RESISTANCE, and that sign-off's extraction sets.
set CUTS {V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)
foreach {layer ohms} $CUTS {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

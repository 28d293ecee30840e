# Extraction of a routed DEF by OpenRCX, with the kit's via resistances, as sign-off extracts

foreach lef $::env(EXTRACT_LEFS) {
  read_lef $lef
}
read_def $::env(EXTRACT_DEF)

# The technology LEF gives the cut layers no resistance, so each gets the
# kit's value here. Without it every via is a short and late paths read fast.
set tech [ord::get_db_tech]
dict for {layer ohms} $::env(EXTRACT_CUT_RESISTANCE) {
  [$tech findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(EXTRACT_RULES)
write_spef $::env(EXTRACT_SPEF)

# Parasitics of a routed DEF, extracted with sign-off's rules and via resistances

foreach lef $::env(LEFS) {
  read_lef $lef
}
read_def $::env(DEF)

# Via resistances (ohm)
# The technology LEF gives the cuts none. These are the kit's, from its
# setRC.tcl, with V9 taken as V8 and V0 as a short, as sign-off takes them.
set via_resistance {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3}
dict for {layer ohms} $via_resistance {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

# ASAP7 has one set of rules, which serves every corner
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(SPEF)

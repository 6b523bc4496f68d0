#==============================================================================
# eco_extract.tcl  Parasitics of a routed DEF, extracted as at sign-off
#==============================================================================

read_lef $::env(TECH_LEF)
read_lef $::env(SC_LEF)
foreach lef $::env(ADDITIONAL_LEFS) {
  read_lef $lef
}
read_def $::env(ECO_DEF)

# The technology LEF gives the cuts no resistance. These are the platform's
# via values (setRC.tcl) in ohms, with V9 as V8 and V0 shorted.
foreach {layer ohms} {V0 0.0 V1 17.2 V2 17.2 V3 17.2 V4 11.8 V5 11.8 V6 8.2 V7 8.2 V8 6.3 V9 6.3} {
  [[ord::get_db_tech] findLayer $layer] setResistance $ohms
}

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $::env(ECO_SPEF)
write_db $::env(ECO_TIMING_DB)

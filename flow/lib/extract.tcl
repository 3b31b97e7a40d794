read_db $::env(EXTRACT_DB)
extract_parasitics -ext_model_file $::env(PLATFORM)/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

# Lane partition extraction ahead of the ECO

# Extracts the routed database with the platform's rules and writes only
# the SPEF: extraction drops the router's patches, so the database that
# the ECO edits is the one read here, untouched.
read_db $::env(STAGE_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)

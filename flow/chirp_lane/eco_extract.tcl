# Lane partition extraction ahead of the ECO

# Extracts the routed database with the platform's rules and writes only
# the SPEF: extraction drops the router's patches, so the database that
# the ECO edits is the one read here, untouched.
read_db $::env(STAGE_INPUT)

# Name the leaf pads' nets apart from their buffers, as the ECO does on
# reading the same database. With the two alike, the timer found no
# parasitics for the pad nets and read their clock pins' slew as 25 ps,
# where the final layout reads 104 ps at SS.
source $::env(PROJECT_ROOT)/flow/common/port_nets.tcl
name_nets_apart_from_cells

# Extract
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(STAGE_OUTPUT)

# Top extraction in a session of its own

# extract_parasitics drops the router's patches from the database in memory,
# so the stage that reads the SPEF never extracts itself.
read_db $::env(TOP_EXTRACT_INPUT)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(TOP_EXTRACT_OUTPUT)

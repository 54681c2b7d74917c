# Extraction of a routed top database into SPEF, in a session of its own: extraction
# drops the router's patches from the database that it reads, so a session that goes on
# to route must not extract. Reads $::env(EXTRACT_DB), writes $::env(EXTRACT_SPEF).
source flow/common/platform.tcl
read_db $::env(EXTRACT_DB)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $::env(EXTRACT_SPEF)

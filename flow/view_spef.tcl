# =============================================================================
# view_spef.tcl : extracted parasitics of the final block
# =============================================================================
set_thread_count $::env(NUM_THREADS)
read_db $::env(IN_DB)

# The kit's rules hold one RC model only, so this SPEF serves every corner.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(PLATFORM_DIR)/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

# Parasitics of the routed wires, in a session that writes no database: extract_parasitics rewrites every
# routed wire of the database that it reads, and the rewritten wires read back with shorts and via
# enclosure errors all over the block (run 27), which the ECO route would then keep.
set platform $::env(PLATFORM_DIR)
set_thread_count $::env(THREADS)
read_db $::env(IN_DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(OUT_SPEF)

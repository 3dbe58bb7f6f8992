# Parasitics of the routed database (DB) into SPEF, in a session of its own
source flow/config.tcl
set_thread_count 4

read_db $::env(DB)
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(SPEF).new
file rename -force $::env(SPEF).new $::env(SPEF)

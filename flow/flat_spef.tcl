# ==========================================================================
# flat_spef.tcl : parasitics of one routed level as SPEF
# ==========================================================================

set platform $::env(FLOW_HOME)/platforms/asap7
set_thread_count $::env(THREADS)

read_db $::env(FLAT_DB)

extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $::env(FLAT_SPEF)

# ==========================================================================
# stream_extract.tcl
# Extracted parasitics of a routed partition database
# ==========================================================================

# Extraction drops the router's patches from the database in memory, so it
# runs in a session of its own that writes nothing but the SPEF
source flow/stream/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7

read_db $build_dir/$::env(FLOW_DATABASE)

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(FLOW_OUTPUT)

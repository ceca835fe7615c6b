# ==========================================================================
# top_extract.tcl
# Extraction of the routed top for its ECO stage
# ==========================================================================

# A session of its own, since extract_parasitics drops the router's patches
# from the database it runs on
source flow/top/settings.tcl
set platform_dir $::env(FLOW_HOME)/platforms/asap7
read_db $build_dir/$::env(FLOW_DATABASE)
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/$::env(FLOW_OUTPUT)

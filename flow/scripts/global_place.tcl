# ==========================================================================
# global_place.tcl
# Timing-driven global placement
# ==========================================================================

set stage_input 3_scan.odb
source flow/scripts/load.tcl


global_placement -timing_driven -routability_driven -density $place_density

estimate_parasitics -placement
report_design_area
report_worst_slack -max -digits 1
report_tns -digits 1

# New cells join the supply nets
global_connect

write_db $build_dir/4_gpl.odb

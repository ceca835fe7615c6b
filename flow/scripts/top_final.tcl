# ==========================================================================
# top_final.tcl
# Fill, final database, extraction and timing of the top
# ==========================================================================

set ::clock_tree_built 1
set stage_input [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "6_route.odb"}]
source flow/scripts/load.tcl

# ==========================================================================
# Fill
# ==========================================================================

# Every row is filled and the taps stay. Plain fillers only, each Vt its
# own, as in the partition.
set fillers {}
foreach vt {R L SL} {
  lappend fillers FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
check_placement -verbose

global_connect

# ==========================================================================
# Database, DEF and netlist
# ==========================================================================

# Written ahead of any extraction, which drops the router's patches
file mkdir $build_dir/final
write_db  $build_dir/final/final.odb
write_def $build_dir/final/final.def

set physical_masters {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[$master getType] in {CORE_WELLTAP CORE_SPACER ENDCAP}} {
      lappend physical_masters [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_masters $build_dir/final/final.v

# ==========================================================================
# Extracted timing at SS and FF
# ==========================================================================

# The platform gives M8 and M9 no resistance; these are the extraction
# rules' values
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3

define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
write_spef $build_dir/final/final.spef
read_spef -corner slow $build_dir/final/final.spef
read_spef -corner fast $build_dir/final/final.spef

report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/final_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $build_dir/reports/final_timing.rpt
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage
report_design_area

set clock_report_name final_clock
source flow/scripts/top_clock_report.tcl

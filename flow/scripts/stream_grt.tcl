# ==========================================================================
# stream_grt.tcl
# Global route, timing repair on routed estimates
# ==========================================================================

set ::clock_tree_built 1
set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "5_cts.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "6_grt.odb"}]
source flow/scripts/load.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M5

# ==========================================================================
# Global route
# ==========================================================================

# Capacity held back on each layer, from the congestion maps of two trials
# (runs/stream_route.rst). With 0.25 everywhere M2 and M3 were 58% and 63%
# used, M4 and M5 about 40%, with no overflow. Holding back more of M2 and
# M3 pushed the long nets around instead of up: 6% more wire and 220 ps
# more setup loss. So the map stays near uniform, with a little more of M2
# kept for pin access.
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20}
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  set layer_adjustments $::env(GRT_LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set congestion_report $build_dir/reports/6_grt_congestion.rpt
global_route -congestion_iterations 100 -congestion_report_file $congestion_report -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ==========================================================================
# Repair on routed estimates
# ==========================================================================

# Each repair moves cells, so the nets that moved are routed again
# incrementally before the next estimate
repair_design
global_route -start_incremental
source flow/scripts/region_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_design.rpt

estimate_parasitics -global_routing
set setup_margin 5
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_SL]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
source flow/scripts/region_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_timing.rpt

# Legalizing and rerouting the repaired nets leaves a few slews and some
# slack behind, so one more round follows on the final routes
estimate_parasitics -global_routing
repair_design
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin 0 -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_SL]

global_route -start_incremental
source flow/scripts/region_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_final.rpt

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

write_db $build_dir/$stage_output

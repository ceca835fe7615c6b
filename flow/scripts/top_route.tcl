# ==========================================================================
# top_route.tcl
# Detailed route of the top on M2 to M7
# ==========================================================================

set ::clock_tree_built 1
set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "6_grt.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "6_route.odb"}]
source flow/scripts/load.tcl

if {![grt::have_routes]} {
  error "route: $build_dir/$stage_input holds no global routes"
}

# ==========================================================================
# Detailed route
# ==========================================================================

# The layers are those of set_routing_layers (M2 to M7). A run that has not
# converged by the last iteration stops there with its markers, so the
# cause can be read from the report.
detailed_route \
  -output_drc $build_dir/reports/6_route_drc.rpt \
  -output_maze $build_dir/reports/6_route_maze.log \
  -droute_end_iter 64 \
  -drc_report_iter_step 10 \
  -verbose 1

# ASAP7's technology LEF has no antenna rules, so this finds nothing by
# construction; it runs to show that in the log
check_antennas -report_file $build_dir/reports/6_route_antennas.rpt

if {![design_is_routed]} {
  error "route: the design has unrouted nets"
}

report_design_area
write_db $build_dir/$stage_output

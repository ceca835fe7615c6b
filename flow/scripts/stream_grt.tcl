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
# Port buffers
# ==========================================================================

# Placement repair buffered every input but these, whose loads sit near
# their pins. Each gets a buffer just inside the core below its pin, as
# every port that switches needs one.
set block [ord::get_db_block]
set core  [$block getCoreArea]
foreach port {core_rst_n rx_rst_n scan_in[0]} {
  set bterm   [$block findBTerm $port]
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [ord::dbu_to_microns [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]]
  if {[$pin_box yMin] > [$core yMax]} {
    set y [expr {[ord::dbu_to_microns [$core yMax]] - 0.5}]
  } else {
    set y [expr {[ord::dbu_to_microns [$core yMin]] + 0.5}]
  }
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -net [get_nets $port] -location [list $x $y] \
    -buffer_name port_buffer_[regsub -all {[][]} $port _]
}
source flow/scripts/region_members.tcl
detailed_placement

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
# incrementally before the next estimate. Slews keep 20% below the limit:
# with 10%, four load pins of one decoder net came out 1% over it after
# extraction (323.4 ps against 320 ps at SS, runs/stream_signoff.rst), an
# estimate 12% short of the extracted slew.
set slew_margin 20
repair_design -slew_margin $slew_margin
global_route -start_incremental
source flow/scripts/region_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_design.rpt

# Extraction of the routed partition read 50 ps worse on the decoder's
# layer update than these estimates (runs/stream_signoff.rst), so setup is
# repaired with that much margin. Flops may be sized too: their larger
# SDFH sizes are dont_use only to keep synthesis off scan flops.
estimate_parasitics -global_routing
set setup_margin 45
unset_dont_use [get_lib_cells {*_SL SDFH*}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells {*_SL SDFH*}]
set hold_margin 10
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
source flow/scripts/region_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_timing.rpt

# Legalizing and rerouting the repaired nets leaves a few slews and some
# slack behind, so one more round follows on the final routes. Its setup
# repair took hold at FF from 10 ps down to 3.9 ps with the 20% slew
# margin, so hold is repaired again after it.
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin
unset_dont_use [get_lib_cells {*_SL SDFH*}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells {*_SL SDFH*}]
repair_timing -hold -hold_margin $hold_margin -verbose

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

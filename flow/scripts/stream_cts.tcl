# ==========================================================================
# stream_cts.tcl
# Clock trees, post-tree timing repair and legal placement
# ==========================================================================

# A trial run reads and writes elsewhere under build/stream
set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "4_place.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "5_cts.odb"}]
source flow/scripts/load.tcl

# Clock wires are routed on M4 and M5 (clock_layers). The platform's clock
# estimate of 51 ohm/um is far above M5's 19, and would size the tree for
# wires that are never drawn.
set_wire_rc -clock -layer M5

# ==========================================================================
# Tree
# ==========================================================================

# LVT buffers for both trees. The rx_clk registers sit in the south strip
# only, so its tree stays there without a fence of its own.
set clock_buffers {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list $clock_buffers \
  -sink_clustering_enable \
  -balance_levels \
  -repair_clock_nets

set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -scenes slow
report_clock_skew -setup -scenes slow

# Tree buffers inside the rx_clk strip join its group, or the exclusive
# region would push them out
source flow/scripts/region_members.tcl
detailed_placement

# ==========================================================================
# Constraints against the built tree
# ==========================================================================

# Port delays now count from the registers' mean arrival (at_mean_arrival)
set ::clock_tree_built 1
read_sdc $flow_sdc
estimate_parasitics -placement

# ==========================================================================
# Setup and hold at SS and FF
# ==========================================================================

repair_design

# SLVT only for the paths that still fail, as at placement
set setup_margin 5
unset_dont_use [get_lib_cells *_SL]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells *_SL]

# Hold buffers are plain BUFx2 (the delay cells are barred by dont_use). A
# margin covers the difference between the estimate here and extraction.
set hold_margin 15
repair_timing -hold -hold_margin $hold_margin -verbose

source flow/scripts/region_members.tcl
detailed_placement
optimize_mirroring
check_placement -verbose

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -placement
report_clock_latency -scenes slow
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

global_connect

write_db $build_dir/$stage_output

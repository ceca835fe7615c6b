# ==========================================================================
# stream_eco.tcl
# Vt swaps on the routed partition for the last setup misses
# ==========================================================================

set ::clock_tree_built 1
set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "6_route.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "6_eco.odb"}]
source flow/scripts/load.tcl

# ==========================================================================
# Timing on extracted parasitics
# ==========================================================================

# Parasitics come from a separate extraction of the routed database
# (stream_extract.tcl): extracting here would drop the router's patches.
# Nets of swapped cells are estimated from placement, since the global
# routes kept in the routed database do not reach every pin (RSZ-0074).
estimate_parasitics -placement
set spef $build_dir/[file rootname $stage_input].spef
read_spef -corner slow $spef
read_spef -corner fast $spef

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ==========================================================================
# Vt swaps
# ==========================================================================

# Only cells of the same size in a faster Vt are taken. Their pins are drawn
# alike in every Vt, so the routes stay as they are and no net is routed
# again. A first ECO that also sized and buffered had to route the design
# again and stopped on a pin without access (DRT-1231, runs/stream_signoff.rst).
# The global router must track the swaps, or its callback on the database
# crashes (signal 11 in GlobalRouter::addDirtyNet)
global_route -start_incremental
# Flops keep their Vt: a trial that also swapped them gained setup but
# lost 2.3 ps of hold at FF on scan paths, which only new buffers mend
unset_dont_use [get_lib_cells *_SL]
set_dont_use [lsearch -all -inline -not $dont_use *_SL]
repair_timing -setup -sequence vt_swap -skip_pin_swap -skip_gate_cloning -skip_buffering \
  -skip_buffer_removal -skip_size_down -skip_last_gasp -repair_tns 100 -verbose
set_dont_use $dont_use
global_route -end_incremental

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

write_db $build_dir/$stage_output

# ==========================================================================
# top_views.tcl
# Timing model of the top with its partitions, one corner
# ==========================================================================

# The model is written by OpenSTA from both levels' final netlists and
# SPEF, as flat timing loads them, so that its arcs carry the partitions'
# own paths rather than their models. OpenROAD links a hierarchy only
# flat, and with -hier left 1,343 drivers without parasitics.
source flow/top/settings.tcl
source flow/scripts/gate_liberty.tcl
source flow/scripts/model_ocv.tcl

# One corner per session, as for the partition's views
set corner     $::env(VIEW_CORNER)
set view_dir   $::env(VIEW_DIR)
set report_dir $::env(VIEW_REPORT_DIR)
file mkdir $view_dir $report_dir

suppress_msg 1111 1212
read_cell_liberty $corner $report_dir/liberty
read_liberty $sram_lib

read_verilog build/stream/final/final.v
read_verilog $build_dir/final/final.v
link_design $design

read_spef $build_dir/final/final.spef
foreach partition $partitions {
  read_spef -path $partition build/stream/final/final.spef
}
report_parasitic_annotation

# ==========================================================================
# Constraints
# ==========================================================================

# The flow's constraints, with the scan enable free so that the model has
# the shift paths too, and without driving cells: the model would count a
# BUFx2 into every arc from an input, clocks included, and the chip drives
# these pins with its own cells
rename set_driving_cell views_set_driving_cell
proc set_driving_cell {args} {}
set ::clock_tree_built 1
read_sdc $flow_sdc
rename set_driving_cell {}
rename views_set_driving_cell set_driving_cell

report_worst_slack -max -digits 1
report_worst_slack -min -digits 1

# ==========================================================================
# Timing model
# ==========================================================================

write_timing_model -library_name ${design}_$corner -cell_name $design $view_dir/${design}_$corner.lib

# The arcs are written nominal; the SDC's on-chip variation is put back
# Clock-to-output tables are set at the 10 fF that the SDC loads every
# output with
derate_timing_model $view_dir/${design}_$corner.lib $corner 10 $report_dir/${design}_${corner}_ocv.rpt

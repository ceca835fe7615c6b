# ==========================================================================
# top_grt.tcl
# Port buffers, global route and repair of the top
# ==========================================================================

set ::clock_tree_built 1
set stage_input  [expr {[info exists ::env(FLOW_DATABASE)] ? $::env(FLOW_DATABASE) : "5_cts.odb"}]
set stage_output [expr {[info exists ::env(FLOW_OUTPUT)] ? $::env(FLOW_OUTPUT) : "6_grt.odb"}]
source flow/scripts/load.tcl

set_propagated_clock [all_clocks]
set_wire_rc -clock -layer M6

# ==========================================================================
# Port buffers
# ==========================================================================

# Every port that switches needs a buffer of its own: an input that drives
# one buffer alone, an output driven by a buffer that drives nothing else.
# The floorplan buffered the ports of the netlist, but scan stitching added
# ports, repair may have removed a buffer, and the clock ports enter trees.
# Each missing one gets a buffer just inside the core beside its pin.
proc buffer_master {iterm} {
  return [string match BUF* [[[$iterm getInst] getMaster] getName]]
}

set block [ord::get_db_block]
set core  [$block getCoreArea]
set inset [ord::microns_to_dbu 0.5]
set buffered {}
foreach bterm [$block getBTerms] {
  set net [$bterm getNet]
  if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
    continue
  }
  set iterms [$net getITerms]
  if {[llength $iterms] == 0} {
    continue
  }
  if {[$bterm getIoType] eq "OUTPUT"} {
    set driver [$net getFirstOutput]
    if {$driver ne "NULL" && [string match TIE* [[[$driver getInst] getMaster] getName]]} {
      continue
    }
    set has_buffer [expr {[llength $iterms] == 1 && [buffer_master [lindex $iterms 0]] && [llength [$net getBTerms]] == 1}]
  } else {
    set has_buffer [expr {[llength $iterms] == 1 && [buffer_master [lindex $iterms 0]]}]
  }
  if {$has_buffer} {
    continue
  }
  set pin_box [[lindex [$bterm getBPins] 0] getBBox]
  set x [expr {min(max(([$pin_box xMin] + [$pin_box xMax]) / 2, [$core xMin] + $inset), [$core xMax] - $inset)}]
  set y [expr {min(max(([$pin_box yMin] + [$pin_box yMax]) / 2, [$core yMin] + $inset), [$core yMax] - $inset)}]
  set port [$bterm getName]
  insert_buffer -buffer_cell BUFx4_ASAP7_75t_R -net [get_nets [$net getName]] \
    -location [list [ord::dbu_to_microns $x] [ord::dbu_to_microns $y]] \
    -buffer_name port_buffer_[regsub -all {[][]} $port _]
  lappend buffered $port
}
puts "top_grt: [llength $buffered] port buffers added: $buffered"

source flow/scripts/fence_members.tcl
detailed_placement

# ==========================================================================
# Global route
# ==========================================================================

# Capacity held back on each layer, as in the partition: a little more of
# M2 and M3 for pin access, the rest near uniform
set layer_adjustments {M2 0.30 M3 0.25 M4 0.20 M5 0.20 M6 0.20 M7 0.20}
if {[info exists ::env(GRT_LAYER_ADJUSTMENTS)]} {
  set layer_adjustments $::env(GRT_LAYER_ADJUSTMENTS)
}
foreach {layer adjustment} $layer_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

global_route -congestion_iterations 100 -congestion_report_file $build_dir/reports/6_grt_congestion.rpt -verbose

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1

# ==========================================================================
# Repair on routed estimates
# ==========================================================================

# Each repair moves cells, so the nets that moved are routed again
# incrementally before the next estimate. Slews keep 30% below the limit:
# with 10%, the 115 um net from the register file to an apb_prdata port
# buffer read 381 ps after extraction against the 320 ps limit (run 4,
# runs/top_backend.rst), so these estimates run up to a quarter short on the
# top's long nets.
set slew_margin 30

# No net of the top runs more than 120 um without a repeater. The estimates
# read a 203 um net from a BUFx6f in the band north of the partitions at
# under 70% of the slew limit, and extraction put it at 353 ps against 320
# (run 8), beyond what a faster Vt on its driver mends.
set max_wire_length 120
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
estimate_parasitics -global_routing
set pin_buffer_prefix grt
source flow/scripts/partition_pin_buffers.tcl
global_route -start_incremental
source flow/scripts/fence_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_design.rpt

# Extraction read worse than these estimates on the partition, so setup
# keeps a margin
estimate_parasitics -global_routing
set setup_margin 30
unset_dont_use [get_lib_cells {*_SL SDFH*}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells {*_SL SDFH*}]
# Routing took about 10 ps of hold from the SRAM data inputs (the clock
# to the SRAMs reads later extracted than estimated here), and flat timing
# reads those paths 1.6 ps below the partition's views: a 10 ps margin left
# the partitions' dec_data to the SRAMs at -1.1 ps flat, so 20 is kept
set hold_margin 20
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
source flow/scripts/fence_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_timing.rpt

# One more round on the final routes, for what legalizing and rerouting the
# repaired nets left behind; hold is repaired again after its setup repair,
# which took the partition's hold from 10 to 3.9 ps
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -max_wire_length $max_wire_length
estimate_parasitics -global_routing
set pin_buffer_prefix grt_final
source flow/scripts/partition_pin_buffers.tcl
unset_dont_use [get_lib_cells {*_SL SDFH*}]
repair_timing -setup -setup_margin $setup_margin -repair_tns 100 -verbose
set_dont_use [get_lib_cells {*_SL SDFH*}]
repair_timing -hold -hold_margin $hold_margin -verbose

global_route -start_incremental
source flow/scripts/fence_members.tcl
detailed_placement
global_route -end_incremental -congestion_report_file $build_dir/reports/6_grt_congestion_final.rpt

# ==========================================================================
# Reports and database
# ==========================================================================

estimate_parasitics -global_routing
report_worst_slack -max -digits 1
report_worst_slack -min -digits 1
report_tns -digits 1
report_checks -path_delay max -scenes slow -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 > $build_dir/reports/6_grt_timing.rpt
report_checks -path_delay min -scenes fast -group_path_count 5 -endpoint_path_count 1 \
  -fields {fanout cap slew} -digits 1 >> $build_dir/reports/6_grt_timing.rpt
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators

set clock_report_name 6_grt_clock
source flow/scripts/top_clock_report.tcl

global_connect

write_db $build_dir/$stage_output

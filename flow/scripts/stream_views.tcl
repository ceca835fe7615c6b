# ==========================================================================
# stream_views.tcl
# Abstract LEF and one-corner Liberty of the placed partition
# ==========================================================================

source flow/stream/settings.tcl

# One corner per openroad run: with several loaded, every view would take
# the slow corner's clock-to-output
set corner       $::env(VIEW_CORNER)
set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir      $platform_dir/lib/NLDM

suppress_message STA 1212
suppress_message STA 1111
foreach vt {R L SL} {
  foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
    read_liberty $lib_dir/asap7sc7p5t_${group}_${vt}VT_${corner}_nldm_$release
  }
}

read_db $build_dir/$view_source
read_sdc $flow_sdc
source $platform_dir/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers

# The placed partition has no clock tree yet, and a model taken with ideal
# clocks would put an unbuffered net's delay in every arc. A tree is built in
# this run only, so that the views carry an estimated insertion.
set_dont_use $dont_use
clock_tree_synthesis -root_buf BUFx12_ASAP7_75t_R -buf_list {BUFx4_ASAP7_75t_R BUFx8_ASAP7_75t_R} \
  -sink_clustering_enable
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency

# The model would otherwise count the clock ports' driving cell into every
# arc; the top drives those pins with its own tree
set_drive 0 [get_ports {core_clk rx_clk}]

# Written to views_placed: the top reads the routed partition's views in
# views/, which only the hand-off writes
file mkdir $build_dir/views_placed
write_timing_model -library_name ${design}_$corner -cell_name $design $build_dir/views_placed/${design}_$corner.lib
if {$corner eq "TT"} {
  write_abstract_lef -bloat_occupied_layers $build_dir/views_placed/$design.lef
}

# ==========================================================================
# settings.tcl
# Floorplan, scan and placement targets of the top level
# ==========================================================================

set design    bbrx_top
set build_dir build/top
set netlist   $build_dir/synth/1_synth.v
set flow_sdc  constraints/bbrx_top.flow.sdc
set dont_use  {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# The register-file macro has a typical view only, read at both corners
# under its 10% derate; the partition brings one view per corner
set sram_lef  $::env(FLOW_HOME)/platforms/asap7/lef/fakeregfile_128x64.lef
set sram_lib  $::env(FLOW_HOME)/platforms/asap7/lib/NLDM/fakeregfile_128x64.lib
set macro_lefs [list $sram_lef build/stream/views/bbrx_stream.lef]
set macro_libs [list \
  slow [list $sram_lib build/stream/views/bbrx_stream_SS.lib] \
  fast [list $sram_lib build/stream/views/bbrx_stream_FF.lib]]

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# The die is a 2:1 rectangle. Partitions sit in a row on the south edge, at
# a pitch that is a multiple of 1.728 um, with channels below 12 um.
set aspect_ratio      2.0
set grid_pitch        1.728
set row_height        0.27
set channel_width     10.368
set side_margin       5.184
set utilization       0.54
set tap_distance      25

# Strip of rows along the south edge for the PHY port buffers, and the gap
# to the partitions above it
set phy_strip_rows    16
set south_margin      1.08
set partition_gap     2.16

# Keep-out around every macro, and the SRAM placement in the north band
set macro_halo        1.08
set north_margin      1.08
set partitions        {u_stream0 u_stream1 u_stream2 u_stream3}
set deskew_srams      {u_deskew/u_lane0/u_sram/u_macro u_deskew/u_lane1/u_sram/u_macro
                       u_deskew/u_lane2/u_sram/u_macro u_deskew/u_lane3/u_sram/u_macro}
set payload_srams     {u_payload/u_sram0/u_macro u_payload/u_sram1/u_macro}

# --------------------------------------------------------------------------
# Pins: horizontal edges on M7, vertical edges on M6
# --------------------------------------------------------------------------

set pin_layer_vertical   M7
set pin_layer_horizontal M6
set axi_pin_span {0.46 0.54}
set pin_groups [list \
  north $axi_pin_span {m_axis_* core_clk core_rst_n} \
  west  {0.20 0.80}   {apb_*} \
  east  {0.20 0.80}   {scan_*}]
set clock_pins {}

# --------------------------------------------------------------------------
# Power: M8 and M9 mesh over M6 and M7 straps, M5 straps in the north band
# --------------------------------------------------------------------------

set strap_pitch 10.368

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set signal_layers    M2-M7
set clock_layers     M4-M7
set top_layer        M7
set supply_top_layer M9

# --------------------------------------------------------------------------
# Scan: chain 32 on apb_clk, chains 33 to 35 on core_clk, pins on the east
# --------------------------------------------------------------------------

set scan_chains {
  apb_clk  {32}
  core_clk {33 34 35}
}
set scan_edge     east
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en

set gray_buses       {}
set gray_delay_limit 600
set gray_skew_limit  120

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density            0.70
set placed_utilization_limit 0.75

# --------------------------------------------------------------------------
# Legalization
# --------------------------------------------------------------------------

# Every detailed_placement of the top lifts the top logic fence while it
# runs (the reason is in the script)
source flow/scripts/top_legalize.tcl

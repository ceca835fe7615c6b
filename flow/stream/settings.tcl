# ==========================================================================
# settings.tcl
# Floorplan, scan and placement targets of the stream partition
# ==========================================================================

set design     bbrx_stream
set build_dir  build/stream
set netlist    $build_dir/synth/1_synth.v
set flow_sdc   constraints/bbrx_stream.flow.sdc
set macro_lefs {}
set macro_libs {slow {} fast {}}
set dont_use   {*x1p*_ASAP7* *xp*_ASAP7* SDF* ICG* DFFHQx4* *_SL}

# --------------------------------------------------------------------------
# Floorplan
# --------------------------------------------------------------------------

# Core area is the synthesized cell area over the starting utilization.
# Width and die height are multiples of 1.728 um, the least common multiple
# of the 0.054 um site and the 0.048 um M5 and 0.064 um M7 track pitches, so
# that every copy lands on the top's tracks.
set utilization   0.52
set grid_pitch    1.728
set core_margin   1.08
set row_height    0.27
set tap_distance  25

# Height over width, so that four partitions in a row make the top 2:1
set aspect_ratio  1.45

# Ceiling after taps, scan and repair
set placed_utilization_limit 0.72

# rx_clk strip along the south edge, beside the PHY pins; never below 12
# rows, to leave room for hold delay cells on phy_sample and for the tree
set rx_strip_utilization 0.45
set rx_strip_min_rows    12

# --------------------------------------------------------------------------
# Pins, all on M5; each group spans a fraction of its edge, west to east
# --------------------------------------------------------------------------

set pin_layer M5
set pin_groups {
  north {0.04 0.20} {cfg_* core_rst_n}
  north {0.22 0.34} {scan_en scan_in* scan_out*}
  north {0.36 0.48} {sig_*}
  north {0.52 0.88} {dec_*}
  north {0.90 0.96} {sts_*}
  south {0.35 0.65} {rx_rst_n phy_sample* phy_phase_req*}
}
set clock_pins {
  north 0.50 core_clk
  south 0.50 rx_clk
}

# --------------------------------------------------------------------------
# Power: M1 and M2 rails, vertical M5 straps that are the block's pins
# --------------------------------------------------------------------------

set rail_pitch   0.54
set strap_layer  M5
set strap_width  0.12
set strap_space  0.072
set strap_pitch  5.184
set strap_offset 1.296

# --------------------------------------------------------------------------
# Routing
# --------------------------------------------------------------------------

set signal_layers    M2-M5
set clock_layers     M4-M5
set top_layer        M5
set supply_top_layer M5

# --------------------------------------------------------------------------
# Scan: one chain per clock domain, chain 0 on rx_clk
# --------------------------------------------------------------------------

set scan_chains {
  rx_clk   {0}
  core_clk {1 2 3 4 5 6 7}
}
set scan_edge     north
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_enable   scan_en

# --------------------------------------------------------------------------
# Gray pointer buses: first synchronizer stage of each, and their limits
# --------------------------------------------------------------------------

set gray_buses {
  write_pointer u_elastic_buffer/u_wr_gray_sync/stage1*
  read_pointer  u_elastic_buffer/u_rd_gray_sync/stage1*
}
set gray_delay_limit 600
set gray_skew_limit  120

# --------------------------------------------------------------------------
# Placement
# --------------------------------------------------------------------------

set place_density 0.68
set view_source   4_place.odb

# ==========================================================================
# bbrx_stream.func.sdc
# Stream partition constraints, mission mode
# ==========================================================================

# Mission mode holds the scan enable low. It is set ahead of the clocks, so
# that the mean clock arrivals are measured in this mode.
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period 868  [get_ports core_clk]
create_clock -name rx_clk   -period 1157 [get_ports rx_clk]

set_clock_uncertainty -setup 26.1 [get_clocks core_clk]
set_clock_uncertainty -setup 34.8 [get_clocks rx_clk]
set_clock_uncertainty -hold  8    [get_clocks {core_clk rx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk rx_clk}]
}

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==========================================================================
# Drive and load
# ==========================================================================

# The top buffers every partition pin, so each input is driven as from a
# BUFx2 and each output carries 10 fF, as at the top's own ports
set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ==========================================================================
# core_clk interface
# ==========================================================================

# Every core-side port is registered inside the partition, while the top's
# side of each path crosses up to about 150 um of channel from the top logic
# region. The period less uncertainty (841.9 ps) is split as 500 ps outside
# the partition and 341.9 ps inside.
set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 500 [get_ports cfg_*]
set_input_delay  {*}$core_clock -min 0   [get_ports cfg_*]
set_output_delay {*}$core_clock -max 500 [get_ports {sig_* dec_* sts_*}]
set_output_delay {*}$core_clock -min 0   [get_ports {sig_* dec_* sts_*}]

# ==========================================================================
# rx_clk interface (PHY)
# ==========================================================================

# The top times the PHY ports from its rx_clkN pin, so they are timed here
# from the rx_clk pin too, and the partition's insertion counts against
# them. The top's port buffers are added to the 752 ps outside: a BUFx2 into
# about 4 fF on the way in (37 ps at SS) and a BUFx4 into the 10 fF port load
# on the way out (60 ps), each rounded up for its wire.
set_input_delay  -clock rx_clk -max [expr {752 + 40}] [get_ports phy_sample*]
set_input_delay  -clock rx_clk -min 0                 [get_ports phy_sample*]
set_output_delay -clock rx_clk -max [expr {752 + 65}] [get_ports phy_phase_req*]
set_output_delay -clock rx_clk -min 0                 [get_ports phy_phase_req*]

# ==========================================================================
# Scan ports
# ==========================================================================

# Chain 0 shifts on rx_clk and chains 1 to 7 on core_clk. The ports keep the
# shift mode's 30% of the period outside, taken of the functional period.
set rx_clock [at_mean_arrival rx_clk]

set_input_delay  {*}$rx_clock   -max 347 [get_ports {scan_in[0]}]
set_input_delay  {*}$rx_clock   -min 0   [get_ports {scan_in[0]}]
set_output_delay {*}$rx_clock   -max 347 [get_ports {scan_out[0]}]
set_output_delay {*}$rx_clock   -min 0   [get_ports {scan_out[0]}]
set_input_delay  {*}$core_clock -max 260 [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_clock -min 0   [get_ports {scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 260 [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0   [get_ports {scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

# ==========================================================================
# Resets
# ==========================================================================

# Each reset is asynchronous and enters only its own two-flop synchronizer.
# It is launched on the clock of that synchronizer, so that the path is
# timed at all, and a bound of 600 ps replaces the cycle, with no hold check.
set_input_delay {*}$core_clock 0 [get_ports core_rst_n]
set_input_delay {*}$rx_clock   0 [get_ports rx_rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# ==========================================================================
# Crossings between rx_clk and core_clk
# ==========================================================================

source [file join [file dirname [info script]] bbrx_stream.crossings.sdc]
stream_crossings

# ==========================================================================
# bbrx_stream.shift.sdc
# Stream partition constraints, scan shift
# ==========================================================================

# Scan shift holds the scan enable high, so every flip-flop takes SI
set_case_analysis 1 [get_ports scan_en]

# ==========================================================================
# Clocks, all at the 10 ns test period
# ==========================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk   -period 10000 [get_ports rx_clk]

set_clock_uncertainty -setup 300 [get_clocks {core_clk rx_clk}]
set_clock_uncertainty -hold  8   [get_clocks {core_clk rx_clk}]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [get_clocks {core_clk rx_clk}]
}

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# ==========================================================================
# Drive and load
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ==========================================================================
# Ports: 3 ns outside on the clock of each port's registers
# ==========================================================================

set core_clock [at_mean_arrival core_clk]
set rx_clock   [at_mean_arrival rx_clk]

set_input_delay  {*}$core_clock -max 3000 [get_ports {cfg_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_input_delay  {*}$core_clock -min 0    [get_ports {cfg_* scan_in[1] scan_in[2] scan_in[3] scan_in[4] scan_in[5] scan_in[6] scan_in[7]}]
set_output_delay {*}$core_clock -max 3000 [get_ports {sig_* dec_* sts_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]
set_output_delay {*}$core_clock -min 0    [get_ports {sig_* dec_* sts_* scan_out[1] scan_out[2] scan_out[3] scan_out[4] scan_out[5] scan_out[6] scan_out[7]}]

set_input_delay  {*}$rx_clock   -max 3000 [get_ports {phy_sample* scan_in[0]}]
set_input_delay  {*}$rx_clock   -min 0    [get_ports {phy_sample* scan_in[0]}]
set_output_delay {*}$rx_clock   -max 3000 [get_ports {phy_phase_req* scan_out[0]}]
set_output_delay {*}$rx_clock   -min 0    [get_ports {phy_phase_req* scan_out[0]}]

# ==========================================================================
# Resets
# ==========================================================================

# Resets stay asynchronous in shift, each into its own two-flop
# synchronizer: launched on that synchronizer's clock, a 600 ps bound and
# no hold check
set_input_delay {*}$core_clock 0 [get_ports core_rst_n]
set_input_delay {*}$rx_clock   0 [get_ports rx_rst_n]
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst_n}]

# ==========================================================================
# Crossings between rx_clk and core_clk
# ==========================================================================

# The synchronizers' first stages take SI in shift, so their functional
# inputs reach no check here; the functional mode's bounds stand in case
# a path remains.
source [file join [file dirname [info script]] bbrx_stream.crossings.sdc]
stream_crossings

# ==========================================================================
# bbrx_top.func.sdc
# Top-level constraints, mission mode
# ==========================================================================

# Mission mode holds the scan enable low. It is set ahead of the clocks, so
# that the mean clock arrivals are measured in this mode.
set_case_analysis 0 [get_ports scan_en]

# ==========================================================================
# Clocks
# ==========================================================================

create_clock -name core_clk -period 868   [get_ports core_clk]
create_clock -name rx_clk0  -period 1157  [get_ports rx_clk0]
create_clock -name rx_clk1  -period 1157  [get_ports rx_clk1]
create_clock -name rx_clk2  -period 1157  [get_ports rx_clk2]
create_clock -name rx_clk3  -period 1157  [get_ports rx_clk3]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 26.1 [get_clocks core_clk]
set_clock_uncertainty -setup 34.8 [get_clocks rx_clk*]
set_clock_uncertainty -setup 300  [get_clocks apb_clk]
set_clock_uncertainty -hold  8    [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register-file macro has a typical view only, so its own delays carry
# 10% instead of 5%; every figure that rests on it is an estimate
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

# ==========================================================================
# Drive and load
# ==========================================================================

set_driving_cell -lib_cell BUFx2_ASAP7_75t_R [all_inputs]
set_load 10 [all_outputs]

source /opt/signoff/sdc.tcl

# ==========================================================================
# core_clk interface (AXI4-Stream)
# ==========================================================================

set core_clock [at_mean_arrival core_clk]

set_input_delay  {*}$core_clock -max 350 [get_ports m_axis_tready]
set_input_delay  {*}$core_clock -min 0   [get_ports m_axis_tready]
set_output_delay {*}$core_clock -max 350 [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]
set_output_delay {*}$core_clock -min 0   [get_ports {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}]

# ==========================================================================
# rx_clkN interfaces (PHY)
# ==========================================================================

# The top holds no register on rx_clkN, so these budgets count from the
# rx_clkN pin and each partition's insertion counts against them
foreach stream {0 1 2 3} {
  set rx_clock [at_mean_arrival rx_clk$stream]
  set_input_delay  {*}$rx_clock -max 752 [get_ports phy${stream}_sample*]
  set_input_delay  {*}$rx_clock -min 0   [get_ports phy${stream}_sample*]
  set_output_delay {*}$rx_clock -max 752 [get_ports phy${stream}_phase_req*]
  set_output_delay {*}$rx_clock -min 0   [get_ports phy${stream}_phase_req*]
}

# ==========================================================================
# apb_clk interface
# ==========================================================================

set apb_clock [at_mean_arrival apb_clk]

set_input_delay  {*}$apb_clock -max 5000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb*}]
set_output_delay {*}$apb_clock -max 5000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]
set_output_delay {*}$apb_clock -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq}]

# ==========================================================================
# Scan ports
# ==========================================================================

# Chains 8N to 8N+7 belong to partition N (8N on rx_clkN), chain 32 shifts
# on apb_clk and chains 33 to 35 on core_clk. Each port keeps the shift
# mode's 30% of the period outside, taken of its functional period.
set core_scan_in  {}
set core_scan_out {}
foreach stream {0 1 2 3} {
  set rx_clock [at_mean_arrival rx_clk$stream]
  set chain [expr {8 * $stream}]
  set_input_delay  {*}$rx_clock -max 347 [get_ports "scan_in\[$chain\]"]
  set_input_delay  {*}$rx_clock -min 0   [get_ports "scan_in\[$chain\]"]
  set_output_delay {*}$rx_clock -max 347 [get_ports "scan_out\[$chain\]"]
  set_output_delay {*}$rx_clock -min 0   [get_ports "scan_out\[$chain\]"]
  for {set chain [expr {8 * $stream + 1}]} {$chain < 8 * $stream + 8} {incr chain} {
    lappend core_scan_in  "scan_in\[$chain\]"
    lappend core_scan_out "scan_out\[$chain\]"
  }
}
foreach chain {33 34 35} {
  lappend core_scan_in  "scan_in\[$chain\]"
  lappend core_scan_out "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 260  [get_ports $core_scan_in]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_scan_in]
set_output_delay {*}$core_clock -max 260  [get_ports $core_scan_out]
set_output_delay {*}$core_clock -min 0    [get_ports $core_scan_out]
set_input_delay  {*}$apb_clock  -max 3000 [get_ports {scan_in[32]}]
set_input_delay  {*}$apb_clock  -min 0    [get_ports {scan_in[32]}]
set_output_delay {*}$apb_clock  -max 3000 [get_ports {scan_out[32]}]
set_output_delay {*}$apb_clock  -min 0    [get_ports {scan_out[32]}]

# ==========================================================================
# Resets
# ==========================================================================

# Each reset is asynchronous and enters only two-flop synchronizers (the
# partitions hold their own). It is launched at the ideal edge of the
# synchronizers' clock, so that the path is timed at all and its 600 ps
# bound counts from the port, with no hold check. Against the mean register
# arrival, the tree's latency would use up most of the bound.
set_input_delay -clock core_clk 0 [get_ports core_rst_n]
set_input_delay -clock apb_clk  0 [get_ports apb_rst_n]
foreach stream {0 1 2 3} {
  set_input_delay -clock rx_clk$stream 0 [get_ports rx_rst${stream}_n]
}
set_max_delay 600 -ignore_clock_latency -from [get_ports {core_rst_n rx_rst*_n apb_rst_n}]
set_false_path -hold -from [get_ports {core_rst_n rx_rst*_n apb_rst_n}]

# ==========================================================================
# Crossings between apb_clk and core_clk
# ==========================================================================

# Request toggle into core_clk: any bound will do, so it takes 600 ps as
# the other synchronizers; no hold between asynchronous clocks
set core_sync [get_pins u_regs/u_req_sync/stage1*/D]
set_max_delay 600 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_sync
set_false_path -hold -from [get_clocks apb_clk] -to $core_sync

# Alive flag, acknowledge toggle and interrupt into apb_clk, bounded alike
set apb_sync [get_pins {u_regs/u_alive_sync/stage1*/D u_regs/u_ack_sync/stage1*/D u_regs/u_irq_sync/stage1*/D}]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync

# The held access is loaded with the request toggle and read on core_clk
# only after the toggle has passed both synchronizer stages, so one core
# period bounds it
set held_access [get_cells {u_regs/hold_addr* u_regs/hold_wdata* u_regs/hold_strb* u_regs/hold_write*}]
set_max_delay 868 -ignore_clock_latency -from $held_access -to [get_clocks core_clk]
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# The read response is loaded with the acknowledge toggle and taken on
# apb_clk only after the toggle has passed three apb_clk stages, so one APB
# period bounds it
set read_response [get_cells u_regs/resp_rdata*]
set_max_delay 10000 -ignore_clock_latency -from $read_response -to [get_clocks apb_clk]
set_false_path -hold -from $read_response -to [get_clocks apb_clk]

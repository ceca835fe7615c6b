# ==========================================================================
# bbrx_top.shift.sdc
# Top-level constraints, scan shift
# ==========================================================================

# Scan shift holds the scan enable high, so every flip-flop takes SI
set_case_analysis 1 [get_ports scan_en]

# ==========================================================================
# Clocks, all at the 10 ns test period
# ==========================================================================

create_clock -name core_clk -period 10000 [get_ports core_clk]
create_clock -name rx_clk0  -period 10000 [get_ports rx_clk0]
create_clock -name rx_clk1  -period 10000 [get_ports rx_clk1]
create_clock -name rx_clk2  -period 10000 [get_ports rx_clk2]
create_clock -name rx_clk3  -period 10000 [get_ports rx_clk3]
create_clock -name apb_clk  -period 10000 [get_ports apb_clk]

set_clock_uncertainty -setup 300 [all_clocks]
set_clock_uncertainty -hold  8   [all_clocks]

if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# On-chip variation, 5% early and late on cells and nets
set_timing_derate -early 0.95
set_timing_derate -late  1.05

# The register-file macro has a typical view only: 10% on its own delays
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeregfile_128x64]
set_timing_derate -cell_delay -late  1.10 [get_lib_cells */fakeregfile_128x64]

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
set apb_clock  [at_mean_arrival apb_clk]

set core_inputs  {m_axis_tready}
set core_outputs {m_axis_tdata* m_axis_tkeep* m_axis_tlast m_axis_tuser* m_axis_tvalid}
foreach stream {0 1 2 3} {
  set rx_clock [at_mean_arrival rx_clk$stream]
  set chain [expr {8 * $stream}]
  set_input_delay  {*}$rx_clock -max 3000 [get_ports "phy${stream}_sample* scan_in\[$chain\]"]
  set_input_delay  {*}$rx_clock -min 0    [get_ports "phy${stream}_sample* scan_in\[$chain\]"]
  set_output_delay {*}$rx_clock -max 3000 [get_ports "phy${stream}_phase_req* scan_out\[$chain\]"]
  set_output_delay {*}$rx_clock -min 0    [get_ports "phy${stream}_phase_req* scan_out\[$chain\]"]
  for {set chain [expr {8 * $stream + 1}]} {$chain < 8 * $stream + 8} {incr chain} {
    lappend core_inputs  "scan_in\[$chain\]"
    lappend core_outputs "scan_out\[$chain\]"
  }
}
foreach chain {33 34 35} {
  lappend core_inputs  "scan_in\[$chain\]"
  lappend core_outputs "scan_out\[$chain\]"
}

set_input_delay  {*}$core_clock -max 3000 [get_ports $core_inputs]
set_input_delay  {*}$core_clock -min 0    [get_ports $core_inputs]
set_output_delay {*}$core_clock -max 3000 [get_ports $core_outputs]
set_output_delay {*}$core_clock -min 0    [get_ports $core_outputs]

set_input_delay  {*}$apb_clock -max 3000 [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* scan_in[32]}]
set_input_delay  {*}$apb_clock -min 0    [get_ports {apb_paddr* apb_psel apb_penable apb_pwrite apb_pwdata* apb_pstrb* scan_in[32]}]
set_output_delay {*}$apb_clock -max 3000 [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[32]}]
set_output_delay {*}$apb_clock -min 0    [get_ports {apb_prdata* apb_pready apb_pslverr apb_irq scan_out[32]}]

# ==========================================================================
# Resets
# ==========================================================================

# Resets stay asynchronous in shift, each into two-flop synchronizers:
# launched on their clock, a 600 ps bound and no hold check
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

# The synchronizers' first stages take SI in shift, so their functional
# inputs reach no check here; the functional bounds stand in case a path
# remains. Synchronizers: 600 ps, no hold between asynchronous clocks.
set core_sync [get_pins u_regs/u_req_sync/stage1*/D]
set_max_delay 600 -ignore_clock_latency -from [get_clocks apb_clk] -to $core_sync
set_false_path -hold -from [get_clocks apb_clk] -to $core_sync

# Synchronizers into apb_clk, bounded alike
set apb_sync [get_pins {u_regs/u_alive_sync/stage1*/D u_regs/u_ack_sync/stage1*/D u_regs/u_irq_sync/stage1*/D}]
set_max_delay 600 -ignore_clock_latency -from [get_clocks core_clk] -to $apb_sync
set_false_path -hold -from [get_clocks core_clk] -to $apb_sync

# Held access, read on core_clk behind the request toggle: one functional
# core period
set held_access [get_cells {u_regs/hold_addr* u_regs/hold_wdata* u_regs/hold_strb* u_regs/hold_write*}]
set_max_delay 868 -ignore_clock_latency -from $held_access -to [get_clocks core_clk]
set_false_path -hold -from $held_access -to [get_clocks core_clk]

# Read response, taken on apb_clk behind the acknowledge toggle: one APB
# period
set read_response [get_cells u_regs/resp_rdata*]
set_max_delay 10000 -ignore_clock_latency -from $read_response -to [get_clocks apb_clk]
set_false_path -hold -from $read_response -to [get_clocks apb_clk]

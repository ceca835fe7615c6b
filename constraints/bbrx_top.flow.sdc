# ==========================================================================
# bbrx_top.flow.sdc
# Top-level constraints for the flow, scan enable free
# ==========================================================================

source constraints/bbrx_top.func.sdc

# ==========================================================================
# Scan enable
# ==========================================================================

# The flow leaves the scan enable free, because an ICG whose SE is held at 1
# passes no clock edge in OpenSTA, and shift hold into gated registers would
# then go unrepaired
unset_case_analysis [get_ports scan_en]

set_input_delay {*}$core_clock -max 260 [get_ports scan_en]
set_input_delay {*}$core_clock -min 0   [get_ports scan_en]

# The scan enable switches between shift and capture only at the 10 ns test
# period, more than eight core_clk periods, so its setup check gets eight
# cycles; hold keeps the same edge
set_multicycle_path -setup 8 -from [get_ports scan_en]
set_multicycle_path -hold  7 -from [get_ports scan_en]

# The scan enable is launched on core_clk here only to give it a timed path,
# so its fanout on the other clocks would otherwise be timed as a crossing.
# Neither sign-off mode times it (held at 0 in func, at 1 in shift).
set_false_path -from [get_ports scan_en] -to [get_clocks {apb_clk rx_clk*}]

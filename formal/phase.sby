# ==========================================================================
# phase.sby
# Phase handshake against top mutant 13 and control mutant 100
# ==========================================================================

# top_13 lets rx_clk run, as it does in operation; top_13_stopped lets it
# stop, where the mutant is known to differ
[tasks]
top_13
top_13_stopped
control_100

[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
top_13:         read_slang --top bbrx_stream_ctrl --top bbrx_phy_capture --top bbrx_stream_ctrl_mutant bbrx_reset_sync.sv bbrx_sync.sv bbrx_phy_capture.sv bbrx_stream_ctrl.sv top_13.sv
top_13_stopped: read_slang --top bbrx_stream_ctrl --top bbrx_phy_capture --top bbrx_stream_ctrl_mutant bbrx_reset_sync.sv bbrx_sync.sv bbrx_phy_capture.sv bbrx_stream_ctrl.sv top_13.sv
control_100:    read_slang --top bbrx_stream_ctrl --top bbrx_phy_capture --top bbrx_stream_ctrl_mutant bbrx_reset_sync.sv bbrx_sync.sv bbrx_phy_capture.sv bbrx_stream_ctrl.sv top_100.sv
read_verilog -formal phase_miter.v
top_13_stopped: chparam -set RX_CLOCK_RUNS 0 phase_miter
prep -top phase_miter
flatten
opt -full
setundef -zero -init
setundef -zero
opt_clean
stat

[files]
rtl/bbrx_reset_sync.sv
rtl/bbrx_sync.sv
rtl/bbrx_phy_capture.sv
rtl/bbrx_stream_ctrl.sv
build/formal/src/top_13.sv
build/formal/src/top_100.sv
formal/phase_miter.v

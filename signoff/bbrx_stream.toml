# ==========================================================================
# bbrx_stream.toml
# Sign-off configuration of the stream partition
# ==========================================================================

include = "signoff/bbrx_stream.limits.toml"
design  = "designs/bbrx_stream.json"
patience = 2

[files]
synth = "build/stream/synth/1_synth.v"
odb   = "build/stream/final/final.odb"
gds   = "build/stream/final/final.gds"

# The top's SRAM model, for the top's bench that tests the partition in place
[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

# ==========================================================================
# Partition bench
# ==========================================================================

# The top's bench sees the partition only through the top, which keeps one
# codeword-fail flag per frame and stream and ignores words outside a frame.
# This bench checks the word marks and the frame bounds at the partition's
# own ports.
[[extra_bench]]
top      = "bbrx_stream_tb"
files    = ["tests/stream/bbrx_stream_tb.sv"]
plusargs = ["+test=packer"]

# ==========================================================================
# Modes
# ==========================================================================

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_stream.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_stream.shift.sdc"]

# ==========================================================================
# Port budgets
# ==========================================================================

# Drive and load at every port, as the top's repeaters present them
[[timing.port]]
name    = "*"
driver  = "BUFx2_ASAP7_75t_R"
load_ff = 10

# Core-side ports: 500 ps of the core period outside the partition
[[timing.port]]
name      = "cfg_*"
modes     = ["func"]
input_ns  = [0.0, 0.5]

[[timing.port]]
name      = "sig_*"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "dec_*"
modes     = ["func"]
output_ns = [0.0, 0.5]

[[timing.port]]
name      = "sts_*"
modes     = ["func"]
output_ns = [0.0, 0.5]

# PHY ports: the top's 752 ps plus its port buffers, from the rx_clk pin
[[timing.port]]
name      = "phy_sample*"
modes     = ["func"]
input_ns  = [0.0, 0.792]
against   = "pin"

[[timing.port]]
name      = "phy_phase_req*"
modes     = ["func"]
output_ns = [0.0, 0.817]
against   = "pin"

# Scan ports: 30% of the functional period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.26]
output_ns = [0.0, 0.26]

# Scan shift: 30% of the test period outside
[[timing.port]]
name      = "*"
modes     = ["shift"]
input_ns  = [0.0, 3.0]
output_ns = [0.0, 3.0]

# ==========================================================================
# Scan
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement; the RTL ties scan_out low"

# ==========================================================================
# Crossings between rx_clk and core_clk
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.wr_gray", "u_elastic_buffer.wr_bin[3]", "u_elastic_buffer.rd_gray"]
reason = "Gray-coded write and read pointers of the elastic buffer, each through a two-flop bbrx_sync; synthesis merges the write pointer's top Gray bit with the equal binary bit"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.wr_announce_n", "u_elastic_buffer.rd_announce_n"]
reason = "reset announcements of the elastic buffer's two sides, held for at least three cycles of the receiving clock, through bbrx_sync"

[[crossing]]
scheme = "synchroniser"
from   = ["u_elastic_buffer.overflow_flag"]
reason = "sticky overflow flag, a level, through bbrx_sync into core_clk"

[[crossing]]
scheme = "synchroniser"
from   = ["u_stream_ctrl.phase_toggle", "u_phy_capture.phase_ack"]
reason = "toggle handshake of the phase request and its acknowledgement, through bbrx_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_stream_ctrl.phase_code"]
reason = "phase request code, held from before its toggle until the acknowledgement returns"

[[crossing]]
scheme = "qualified"
from   = ["u_elastic_buffer.store"]
reason = "elastic buffer entries, read only behind the synchronised write pointer"

# ==========================================================================
# Asynchronous resets
# ==========================================================================

[[crossing]]
scheme = "reset"
from   = ["core_rst_n", "rx_rst_n"]
modes  = ["func"]
reason = "asynchronous resets, each into its own bbrx_reset_sync"

# ==========================================================================
# Coverage exclusions
# ==========================================================================

# DEC_ROWS = 8 gives one layer per rate (LAYERS_R12 = LAYERS_R34 = 1,
# CONFIGS = 2), which the coverage count does not see as switched off

[[coverage.exclude]]
module = "bbrx_ldpc_decoder"
text   = ["if (k == CONFIGS - 1) begin"]
reason = "next_config runs on constants only, and with one layer per rate configuration 0 returns at the first test and configuration 1 at this one, so the step to k + 1 is never taken"

[[coverage.exclude]]
module = "bbrx_ldpc_decoder"
text   = ["if (last_layer) begin"]
reason = "with one layer per rate the one select bit that is set while the decoder runs is always a last layer, so last_layer is 1 in every running cycle"

[[coverage.exclude]]
module = "bbrx_ldpc_decoder"
text   = ["if (clean) begin"]
reason = "with one layer per rate success needs only a clean current layer (clean_run stays 0), so a clean running cycle always finishes and never reaches the clean_run increment"

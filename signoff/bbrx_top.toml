# ==========================================================================
# bbrx_top.toml
# Sign-off configuration of the top level
# ==========================================================================

include = "signoff/bbrx_top.limits.toml"
design  = "design.json"
patience = 4

[[mode]]
name = "func"
sdc  = ["constraints/bbrx_top.func.sdc"]

[[mode]]
name = "shift"
sdc  = ["constraints/bbrx_top.shift.sdc"]

# Scan ports in mission mode: 30% of the functional period outside
[[timing.port]]
name      = "scan_*"
modes     = ["func"]
input_ns  = [0.0, 0.26]
output_ns = [0.0, 0.26]

[files]
synth = "build/top/synth/1_synth.v"
odb   = "build/top/final/final.odb"
gds   = "build/top/final/final.gds"

[[macro]]
name  = "fakeregfile_128x64"
model = ["macros/fakeregfile_128x64.sv"]

[[macro]]
name = "bbrx_stream"
lef  = "build/stream/views/bbrx_stream.lef"
gds  = "build/stream/final/final.gds"
lib  = { slow = "build/stream/views/bbrx_stream_SS.lib", typical = "build/stream/views/bbrx_stream_TT.lib", fast = "build/stream/views/bbrx_stream_FF.lib" }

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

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

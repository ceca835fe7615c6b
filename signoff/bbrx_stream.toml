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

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
# Scan and unread inputs
# ==========================================================================

[[inserted]]
hold   = { scan_en = 0 }
ports  = ["scan_in*", "scan_out*"]
stage  = "layout"
reason = "scan flops replace plain flops after the floorplan and the chains are stitched after global placement; the RTL ties the top's own scan_out bits low"

[[allow]]
what   = "unread_input"
names  = ["apb_paddr[0]", "apb_paddr[1]", "apb_penable", "apb_pwdata[13]",
          "apb_pwdata[14]", "apb_pwdata[15]", "apb_pwdata[16]",
          "apb_pwdata[17]", "apb_pwdata[18]", "apb_pwdata[19]",
          "apb_pwdata[20]", "apb_pwdata[21]", "apb_pwdata[22]",
          "apb_pwdata[23]", "apb_pwdata[24]", "apb_pwdata[25]",
          "apb_pwdata[26]", "apb_pwdata[27]", "apb_pwdata[28]",
          "apb_pwdata[29]", "apb_pwdata[30]", "apb_pwdata[31]",
          "apb_pstrb[2]", "apb_pstrb[3]"]
reason = "APB inputs that the register file does not use (rtl/bbrx_top.sv): registers are word-aligned, so paddr[1:0] is not decoded; no register has bits above 12, so pwdata[31:13] and pstrb[3:2] are not taken; an access completes in its access phase from psel alone, so penable is not read"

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

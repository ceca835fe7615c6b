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
# Clock domain crossings of the top's own logic
# ==========================================================================

[[crossing]]
scheme = "synchroniser"
from   = ["u_regs.req_toggle", "u_regs.ack_toggle", "u_regs.irq_level", "u_regs.core_alive"]
reason = "register file handshake between apb_clk and core_clk: request and acknowledge toggles, the interrupt level and the core side's alive flag (set once after its reset), each through a two-flop bbrx_sync"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.hold_addr", "u_regs.hold_strb", "u_regs.hold_wdata", "u_regs.hold_write"]
reason = "APB request held in apb_clk from before the request toggle flips until the acknowledgement returns; core_clk reads it only while the synchronised request toggle differs from the acknowledge toggle"

[[crossing]]
scheme = "qualified"
from   = ["u_regs.resp_rdata"]
reason = "read data held in core_clk from the access until the next request; apb_clk loads it into apb_prdata only once the synchronised acknowledge toggle has returned"

[[crossing]]
scheme = "reset"
from   = ["apb_rst_n", "core_rst_n"]
to     = ["u_apb_reset.stage1", "u_core_reset.stage1"]
modes  = ["func"]
reason = "asynchronous resets of the top's own logic, each into its own bbrx_reset_sync"

[[crossing]]
scheme = "other"
from   = ["core_rst_n", "rx_rst*_n"]
to     = ["u_stream*.core_rst_n", "u_stream*.rx_rst_n"]
modes  = ["func"]
reason = "asynchronous resets passed to the partitions' pins, where each enters the partition's own bbrx_reset_sync; that synchroniser is inside the partition and is checked by the partition's own sign-off run (crossings, scheme reset), not here"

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

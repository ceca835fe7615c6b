# ==========================================================================
# decoder.sby
# LDPC decoder against top mutant 27 and control mutant 26
# ==========================================================================

[tasks]
top_27
control_26

[options]
top_27:     mode prove
control_26: mode bmc
control_26: depth 24
multiclock on

# The control's difference shows within a few cycles, which BMC finds and
# PDR on the two decoders does not
[engines]
top_27:     abc scorr; pdr
control_26: smtbmc yices

[script]
top_27:     read_slang --top decoder_miter bbrx_pkg.sv bbrx_clock_gate.sv bbrx_ldpc_decoder.sv top_27.sv ICGx1_ASAP7_75t_R.sv decoder_miter.sv
control_26: read_slang --top decoder_miter bbrx_pkg.sv bbrx_clock_gate.sv bbrx_ldpc_decoder.sv top_26.sv ICGx1_ASAP7_75t_R.sv decoder_miter.sv
prep -top decoder_miter
flatten
memory
opt -full
techmap
opt -fast
setundef -zero -init
setundef -zero
opt_clean
stat

[files]
rtl/bbrx_pkg.sv
rtl/bbrx_clock_gate.sv
rtl/bbrx_ldpc_decoder.sv
build/formal/src/top_27.sv
build/formal/src/top_26.sv
tests/models/ICGx1_ASAP7_75t_R.sv
formal/decoder_miter.sv

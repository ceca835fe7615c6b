# ==========================================================================
# assembler.sby
# Codeword assembler against stream mutant 31 and control mutant 111
# ==========================================================================

[tasks]
stream_31
control_111

[options]
mode prove
multiclock on

[engines]
abc scorr; pdr

[script]
stream_31:   read_slang --top assembler_miter bbrx_pkg.sv bbrx_clock_gate.sv bbrx_cw_assembler.sv bbrx_ldpc_decoder.sv stream_31.sv ICGx1_ASAP7_75t_R.sv assembler_miter.sv
control_111: read_slang --top assembler_miter bbrx_pkg.sv bbrx_clock_gate.sv bbrx_cw_assembler.sv bbrx_ldpc_decoder.sv stream_111.sv ICGx1_ASAP7_75t_R.sv assembler_miter.sv
prep -top assembler_miter
flatten
cutpoint w:u_decoder.success
opt_clean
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
rtl/bbrx_cw_assembler.sv
rtl/bbrx_ldpc_decoder.sv
build/formal/src/stream_31.sv
build/formal/src/stream_111.sv
tests/models/ICGx1_ASAP7_75t_R.sv
formal/assembler_miter.sv

# ==========================================================================
# frame_sync.sby
# Frame sync against stream mutants 20 and 96, and control mutants 22, 103
# ==========================================================================

# stream_96 and control_103 replace the correlator by shared free outputs
# and prove by induction with helpers; the others keep the correlator
[tasks]
stream_20
stream_96
control_22
control_103

[options]
mode prove
stream_20:   multiclock on
control_22:  multiclock on
stream_96:   depth 3
control_103: depth 3

# Signal correspondence merges the registers that both copies share; PDR
# proves what is left
[engines]
stream_20:   abc scorr; pdr
control_22:  abc scorr; pdr
stream_96:   smtbmc yices
control_103: smtbmc yices

[script]
stream_20:   read_slang -G SIG_ERROR_WITH_VALID=1 --top frame_sync_miter bbrx_pkg.sv bbrx_clock_gate.sv bbrx_correlator.sv bbrx_frame_sync.sv stream_20.sv ICGx1_ASAP7_75t_R.sv frame_sync_miter.sv
stream_96:   read_slang -G SIGNAL_GROUP_HELPERS=1 --top frame_sync_miter bbrx_pkg.sv correlator_stub.sv bbrx_frame_sync.sv stream_96.sv frame_sync_miter.sv
control_103: read_slang -G SIGNAL_GROUP_HELPERS=1 --top frame_sync_miter bbrx_pkg.sv correlator_stub.sv bbrx_frame_sync.sv stream_103.sv frame_sync_miter.sv
control_22:  read_slang --top frame_sync_miter bbrx_pkg.sv bbrx_clock_gate.sv bbrx_correlator.sv bbrx_frame_sync.sv stream_22.sv ICGx1_ASAP7_75t_R.sv frame_sync_miter.sv
prep -top frame_sync_miter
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
rtl/bbrx_correlator.sv
rtl/bbrx_frame_sync.sv
build/formal/src/stream_20.sv
build/formal/src/stream_96.sv
build/formal/src/stream_22.sv
build/formal/src/stream_103.sv
tests/models/ICGx1_ASAP7_75t_R.sv
formal/correlator_stub.sv
formal/frame_sync_miter.sv

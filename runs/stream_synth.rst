.. ==========================================================================
.. stream_synth.rst
.. Run record: synthesis settings of the partition
.. ==========================================================================

=============================================
Run record: synthesis of the stream partition
=============================================

The partition is synthesized by ``make stream-synth`` (ORFS, slang front
end, hierarchical, WC corner, 868 ps for ABC, 8 threads). A synthesis takes
about 1.5 minutes. The run of commit 911da52 (decoder at R = 8) gave the
netlist that the placement records use.

The table below breaks the netlist down by unit (Yosys ``stat``, cells with
their submodules).

=====================================  ========  ===========
Unit                                   Cells     Area (um2)
=====================================  ========  ===========
``u_ldpc_decoder``                     11,804    1,495.0
``u_frame_sync`` (with correlator)      4,738      673.2
``u_cw_assembler``                      3,116      615.2
``u_out_packer``                        2,214      244.5
``u_elastic_buffer``                      552       80.2
``u_stream_ctrl``                         105       15.8
``u_diff_detector``                       145       20.3
``u_phy_capture``                          52        8.6
Partition                              22,968    3,153.4
=====================================  ========  ===========

The netlist holds 3,133 flip-flops and 173 clock gates. The earlier netlist
at R = 4, from the RTL before that commit, held 22,169 cells in
3,076.9 um2.

Two settings were decided by a trial synthesis of the decoder alone, which
is not kept. With SLVT free, ABC made 8,966 of the decoder's 11,054 cells
SLVT (81%, against the specification's 35%) for a path of 482 ps instead of
572 ps, so SLVT is dont_use in synthesis and opened only to timing repair
after placement (``runs/stream_place.rst``). With ``DFFHQx4`` dont_use every
flip-flop maps to ``DFFHQN``, which the scan stage rebuilds pin for pin as
``SDFH``.

Not checked here: the mapped netlist's equivalence, which sign-off judges.

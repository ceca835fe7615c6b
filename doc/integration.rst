.. ==========================================================================
.. integration.rst
.. Notes for integrating the receiver into the chip
.. ==========================================================================

===================================
Mothallah-BBRX, integration notes
===================================

1. Block
========

``bbrx_top`` is one hard block with four copies of the hardened partition
``bbrx_stream`` and six ``fakeregfile_128x64`` SRAMs inside. Its ports,
registers and ordering rules are in doc/interface.rst, and its floorplan in
doc/floorplan.rst. The block routes signals up to M7 and uses M8 and M9 for
its power mesh, which the chip feeds from above.

2. Clocks and resets
====================

The six clocks below are asynchronous to each other, and the chip must
treat every pair as unrelated.

=============  ===========  ===================================================
Clock          Frequency    Source and requirement
=============  ===========  ===================================================
core_clk       1.152 GHz    Chip PLL; enters at the middle of the north edge
rx_clk0 to 3   864 MHz      Recovered by the PHY, up to 300 ppm off; each
                            enters under its partition on the south edge
apb_clk        100 MHz      System bus clock; west edge
=============  ===========  ===================================================

Every reset is active low and synchronized inside the block by two flops,
assertion included, so each clock must run while its reset is asserted.
``core_rst_n`` must be held low for at least three ``apb_clk`` cycles so that
the APB side sees it. A reset of one domain leaves the others running, with
the results listed in doc/interface.rst Section 4.

3. Port timing
==============

The budgets below are the external delays that the block's SDC assumes,
counted from the mean clock arrival at the port registers, except for the
PHY ports, which count from the ``rx_clkN`` pin because the top has no
register of its own on those clocks.

================================  =============  ================================
Ports                             Clock          Outside the block (max / min)
================================  =============  ================================
phyN_sample, phyN_phase_req       rx_clkN        752 ps / 0 ps
m_axis_*                          core_clk       350 ps / 0 ps
apb_*                             apb_clk        5 ns / 0 ns
scan_in, scan_out (shift mode)    all, 10 ns     3 ns / 0 ns
================================  =============  ================================

Every input is assumed to be driven by a BUFx2 and every output to carry
10 fF. The PHY's retiming flops sit at the die edge, outside the block.

4. Test
=======

Full scan has 36 chains (interface.rst Section 1), one clock domain a chain,
with no lockup latches. In shift mode ``scan_en`` is 1 and every clock runs
at 10 ns. Chains invert at odd lengths. ``tests/scan/run.sh`` flushes every
chain of a level's stitched netlist.

5. Power
========

Each partition has M1 and M2 rails and vertical M5 straps, which are its
supply pins. The top adds M5 straps at 2.592 um, M6 and M7 straps at
5.184 um over everything, M5 to M7 straps over each SRAM, and an M8 and M9
mesh at 10.368 um (``flow/scripts/top_pdn.tcl``). The mesh is fed from an
assumed grid of bumps on M9: for each net, columns 41.472 um apart (every
fourth M9 strap of the net) and rows 20.736 um apart, VSS offset from VDD
by half of both, each bump feeding its strap at five points under a 10 um
pad. The package must supply bumps at these places, or the top's drop is
to be measured again with its real ones (``power.sources`` in
``signoff/bbrx_top.toml``, written by the power-grid stage).

The static IR-drop budget of 2.5% per rail is shared as 1.0% inside a
partition and 1.5% at the top. In the top's run each partition instance is
loaded with the power of the partition's own run (5.68 mW), and each SRAM
with its Liberty's own power (2.83 mW under the workload) plus the 3.5 mW
that the limits file states, 6.33 mW in all.

6. Hand-off views
=================

The flow writes the views below. None of them is committed, and each
rebuilds from the repository with ``make stream-gds stream-handoff`` and
``make top-gds``. The partition's Liberty and SPEF come from its routed and
filled database, each corner in a session of its own, from the flow SDC with
the driving cells left out, so that the top's own drivers are not counted
twice. The kit has one set of extraction rules, so the SPEF of every corner
holds the same values.

=====================================  ==============================================
View                                   Path
=====================================  ==============================================
GDS                                    build/LEVEL/final/final.gds
Netlist                                build/LEVEL/final/final.v
LEF abstract (partition)               build/stream/views/bbrx_stream.lef
Liberty SS, TT, FF (partition)         build/stream/views/bbrx_stream_CORNER.lib
SPEF                                   build/LEVEL/final/final.spef,
                                       build/stream/views/bbrx_stream_CORNER.spef
SDC by mode                            constraints/LEVEL.func.sdc, .shift.sdc
=====================================  ==============================================

The SRAM's Liberty is typical only, so every timing figure that involves it
carries a 10% derate and is an estimate. Its behavioural model is
macros/fakeregfile_128x64.sv.

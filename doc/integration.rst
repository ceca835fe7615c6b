.. ==========================================================================
.. integration.rst
.. Notes for integrating the receiver into the chip
.. ==========================================================================

===================================
Mothallah-BBRX, integration notes
===================================

1. Block
========

``bbrx_top`` is delivered as one hard block of 311.040 x 155.520 um with
four copies of the hardened partition ``bbrx_stream`` and six
``fakeregfile_128x64`` SRAMs inside. Its ports, registers and ordering
rules are in doc/interface.rst and its floorplan in doc/floorplan.rst.
Signals are routed on M2 to M7, and M8 and M9 carry the block's power
mesh, which the chip feeds from bumps above it (Section 7).

Every figure below names the run that made it. The layouts are the builds
of release 1.2 (``runs/release_1_2.rst``): partition ``stream_signoff_08``
and top run 12 (``top_signoff_12``). Figures that name
``stream_signoff_07`` or ``top_signoff_10`` come from the clean run of
release 1.1 (``runs/clean_run_2.rst``). Figures that name run 9 or
``stream_signoff_06`` come from release 1.0 (``runs/clean_run.rst``). Figures that rest on the
SRAM's typical-only Liberty are estimates (Section 9).

2. Pins
=======

The pin table below is generated from the top's abstract by
``scripts/top_pin_table.tcl`` (``make pin-table``) and must not be edited
by hand. North and south pins are on M7, east and west pins on M6, and
the supply pins are the M9 straps.

.. include:: integration_pins.rst

3. Clocks
=========

The six clocks are asynchronous to each other, and the chip must treat
every pair as unrelated. Each must run while its reset is asserted, since
every reset is synchronized inside the block.

The table below gives each clock's period and pins.

=============  ==========  ========  ===================================  =============================
Clock          Frequency   Period    Top pin                              Registers
=============  ==========  ========  ===================================  =============================
core_clk       1.152 GHz   868 ps    ``core_clk``, north edge, middle     top, all four partitions
rx_clk0 to 3   864 MHz     1157 ps   ``rx_clkN``, south edge, under       partition N only
                                     partition N
apb_clk        100 MHz     10 ns     ``apb_clk``, west edge               top (register file)
=============  ==========  ========  ===================================  =============================

The rx clocks are recovered by the PHY and may be up to 300 ppm off their
nominal frequency. In scan shift every clock runs at the 10 ns test period.

The table below gives the skew and insertion delay measured by ``make
clock-hierarchy`` on the builds of release 1.2 (both levels' final
netlists and SPEF, mission mode). core_clk counts from the top's ``core_clk`` pin over every register
and SRAM clock pin of the hierarchy. Each rx_clkN counts from its
partition's ``rx_clk`` pin, which the top reached 32.9 to 33.5 ps after
the ``rx_clkN`` pin at SS in top run 10.

=================================  ============  ============  ============
Figure                             SS            FF            Limit
=================================  ============  ============  ============
core_clk skew (ps)                 68.8          47.8          100
core_clk insertion (ps)            483.4         295.9         600
rx_clkN skew (ps)                  2.4           2.3           80
rx_clkN insertion (ps)             67.8          41.2          350
=================================  ============  ============  ============

apb_clk has no limit of its own and is not measured by that report. The
top's timing model (``make handoff``) gives its clock tree paths as 210.6
to 241.2 ps at SS and 127.7 to 142.1 ps at FF, nominal and from the pin
(run 6's model).

4. Resets
=========

Every reset is active low and asynchronous at the pin, and is synchronized
by two flops inside the level that uses it, assertion included. Its pin is
timed with a 600 ps bound from the pin and no hold check, so the chip may
drive it from any clock domain or none. ``core_rst_n`` must be held low for
at least three ``apb_clk`` cycles, so that the APB side sees every core
reset. No port accepts a transfer while the logic behind it is in reset.

The table below gives what a reset of one domain alone does (doc/interface.rst
Section 4 and doc/specification.rst Section 4.6 give every case).

=============  ==============================================================
Reset          Result when asserted alone
=============  ==============================================================
core_rst_n     Every core-side output returns to 0. A frame on AXI4-Stream
               ends without ``tlast``, and the MAC must drop a partial frame
               on reset. The configuration, IRQ_STATUS and the counters
               return to their reset values. Each partition's elastic buffer
               holds its write side idle. An APB access during the reset
               completes with ``apb_pslverr`` = 1, and a write that was in
               progress when the reset came may or may not have taken effect.
rx_rstN_n      Stream N's rx side and elastic buffer reset. Its frame in
               progress ends with an abort mark, the AXI4-Stream frame is
               closed with the frame-error bit, and the next frame is
               delivered intact. A phase request in flight is dropped and
               acknowledged.
apb_rst_n      The APB side resets and an access in progress is abandoned.
               ``apb_pready`` and ``apb_irq`` stay 0 while it is asserted.
               The configuration and the core side are not affected.
=============  ==============================================================

5. Port budgets
===============

The budgets below are the delays outside the block that its SDC assumes
(``constraints/bbrx_top.func.sdc`` and ``.shift.sdc``). They count from
the mean clock arrival at the block's own port registers, except for the
PHY ports, which count from the ``rx_clkN`` pin because the top has no
register of its own on those clocks. The delivered SDC names that
reference register (Section 8). Every input is driven as from a
``BUFx2_ASAP7_75t_R`` and every output carries 10 fF.

The table below gives the budgets of mission mode (``func``,
``scan_en`` = 0).

=====================================  ==========  ================================
Ports                                  Clock       Outside the block (max / min)
=====================================  ==========  ================================
``phyN_sample``, ``phyN_phase_req``    rx_clkN     752 ps / 0 ps, from the pin
``m_axis_*``                           core_clk    350 ps / 0 ps
``apb_*``                              apb_clk     5 ns / 0 ns
``scan_in[8N]``, ``scan_out[8N]``      rx_clkN     347 ps / 0 ps, from the pin
other ``scan_in``, ``scan_out``        core_clk    260 ps / 0 ps
``scan_in[32]``, ``scan_out[32]``      apb_clk     3 ns / 0 ns
``core_rst_n``, ``rx_rstN_n``,         own clock   600 ps bound from the pin, no
``apb_rst_n``                                      hold check
=====================================  ==========  ================================

In scan shift (``shift``, ``scan_en`` = 1) every clock has a 10 ns period
and every port, scan ports included, has 3 ns / 0 ns outside on the clock
of its registers, as listed for mission mode. The resets keep their 600 ps
bound.

6. Scan and test
================

Full scan has 36 chains of SDFH flip-flops, one clock domain a chain, with
no lockup latch. Each chain's output is its input delayed by its length,
and inverted when that length is odd. ``scan_en`` selects shift in every
chain, and every clock runs at the 10 ns test period while it is 1.

The table below lists the chains and their lengths in the final netlists
(``build/LEVEL/reports/scan_chains.txt``).

=====================  ==========  ============  =======================
Chains                 Clock       Flip-flops    Ports
=====================  ==========  ============  =======================
8N (N = 0 to 3)        rx_clkN     109 each      ``scan_in[8N]``,
                                                 ``scan_out[8N]``
8N+1 to 8N+7           core_clk    431, 431,     ``scan_in``,
                                   432, 431,     ``scan_out`` bits
                                   432, 431,     8N+1 to 8N+7
                                   432
32                     apb_clk     74            ``scan_in[32]``,
                                                 ``scan_out[32]``
33, 34, 35             core_clk    629, 630,     ``scan_in``,
                                   630           ``scan_out`` bits 33
                                                 to 35
=====================  ==========  ============  =======================

The 14,479 flip-flops were flushed through every chain in 774 cycles of
10 ns on the final netlists of release 1.2 with no mismatch
(``tests/scan/run.sh top``, ``runs/release_1_2.rst`` Section 5). The chains
of odd length invert: 8N, 8N+1, 8N+2, 8N+4 and 8N+6 for N = 0 to 3, and 33.

7. Power
========

The table below gives the power of each level under the testbench's
sustained workload, as the sign-off runs recorded it (``runs/signoff.csv``).

=====================================  ============  =====================
Level                                  Power         Run
=====================================  ============  =====================
``bbrx_stream``, one partition         5.74 mW       ``stream_signoff_08``
``bbrx_top``, whole block              86.64 mW      ``top_signoff_12``
=====================================  ============  =====================

The top's figure holds 82.0 mW in its macros, the four partitions and the
six SRAMs. The sign-off run loads each partition instance with the power
of the partition's own run, and each SRAM with its Liberty's figure under
the workload plus the 3.5 mW that the specification states for it
(``power.macro_mw`` of the locked limits).

The static IR-drop limit of 2.5% per rail is shared between the levels,
since their drops add: 1.0% inside a partition and 1.5% at the top, as
locked in ``signoff/bbrx_stream.limits.toml`` and
``signoff/bbrx_top.limits.toml``. The partition read 0.25%
(``stream_signoff_08``) and the top 1.46%, 10.2 mV (``top_signoff_12``).

The top's figure assumes the bump grid below, which the package must
provide, or the drop must be measured again with its real bumps
(``power.sources`` in ``signoff/bbrx_top.toml``, written by the power-grid
stage):

* For each net, bump columns 41.472 um apart (every fourth M9 strap of the
  net) and rows 20.736 um apart, VSS offset from VDD by half of both.
* Each bump feeds its M9 strap at five points, 2 um apart, under a 10 um
  pad: 280 feed points on VDD and 245 on VSS.
* VDD columns stand at x = 9.464 um plus multiples of 41.472 um, VSS
  columns at x = 27.000 um plus the same.

Below the bumps the top has an M8 and M9 mesh at 10.368 um, M6 and M7
straps at 5.184 um, M5 straps at 2.592 um and M5 to M7 straps over each
SRAM (``flow/scripts/top_pdn.tcl``).

8. Hand-off views
=================

``make handoff`` writes every view of both levels into
``build/handoff/LEVEL/`` from the final databases and their GDS, and lists
them with their checksums in ``build/handoff/views.txt``. It reads the
builds and never rebuilds them, so ``make stream-gds stream-handoff
top-gds`` come first (``make signoff`` runs them). ``make check-views``
then checks the views (Section 8.2). None of the views is committed.

8.1 Views
---------

The table below lists the views of each level. ``LEVEL`` is ``bbrx_stream``
or ``bbrx_top``.

==============================  ==============================================================
View                            Content and source
==============================  ==============================================================
``LEVEL.gds``                   Layout. The top's holds the partition's GDS four times, and
                                the SRAM as an empty cell of its LEF, because the kit's
                                register file has no layout; ``make handoff`` checks both
                                (``build/handoff/reports/gds.rpt``).
``LEVEL.lef``                   Abstract: signal pins with layer and position, supply pins,
                                obstructions. The partition's (from ``make stream-handoff``)
                                has pins and obstructions on M1 to M5. The top's has signal
                                pins on M6 and M7, obstructions over the whole block on M1
                                to M8, and its supply straps on M9 as pins, with M9 free
                                between them.
``LEVEL_SS.lib``, ``_TT``,      Timing model, one corner a session, from an SDC without
``_FF``                         driving cells and with ``scan_en`` free, so that the shift
                                paths are in it too. The top's is written by OpenSTA from both
                                levels' netlists and SPEF, as flat timing loads them, with the
                                SDC's 5% on-chip variation put back into every check arc
                                (``flow/scripts/model_ocv.tcl``); its delay arcs are nominal,
                                for the user's derate to scale as the top's SDC scales the
                                partition's. The SS and TT models are meant for setup and the
                                FF model for hold. The partition's comes from ``make
                                stream-handoff``, with the clock pins at the transitions of
                                Section 9.
``LEVEL.v``                     Netlist without taps and fillers, as the timing views use it.
``LEVEL_physical.v``            Netlist with every cell, taps and fillers included (the flow
                                inserts no decap cells).
``LEVEL_SS.spef``, ``_TT``,     Parasitics of the final routing. The kit has one set of
``_FF``                         extraction rules, so the three corners hold the same values.
``LEVEL.func.sdc``,             Stand-alone constraints of each mode, generated by
``LEVEL.shift.sdc``             ``flow/scripts/handoff_sdc.tcl`` from the mode SDC on the
                                final database. Each port budget is resolved to its clock,
                                number and reference register pin, chosen with SS, TT and FF
                                loaded; the sign-off command's file is not sourced, and every
                                exception keeps its written reason.
==============================  ==============================================================

8.2 View check
--------------

``make check-views`` (``scripts/check_views.tcl``) fails on any missing
view, unread figure or difference over 2% of the core_clk period
(17.4 ps). It compares the worst setup slack at SS and hold slack at FF of
each delivered SDC with its mode SDC, both read by OpenSTA on the delivered
netlist and SPEF; the top's SS model in a wrapper with the port budgets of
flat timing, per port group (``phyN_sample``, ``phyN_phase_req``,
``m_axis_*`` in and out, ``apb_*`` in and out), with flat timing on both
levels' netlists; and the structure of the views (a LEF pin for every
port on the level's layers, obstructions, an arc from every port but the
clocks and the 24 APB inputs that the register file does not read, arcs
on all six clocks, and SDC text without the helpers). Its results on the
builds of commit 009a435 and of the clean run are in ``runs/check_views.rst``
and ``runs/clean_run.rst``.

9. Estimates and limits of the views
====================================

The SRAM has a typical-only Liberty, read at every corner under a 10%
derate on its own delays. Every timing figure of the top, the top's timing
models, flat timing and the clock figures above that include SRAM clock
pins are therefore estimates. Its power is its Liberty's typical figure
plus the 3.5 mW that the specification states.

The top's IR drop rests on the assumed bumps of Section 7.

The models are written by OpenSTA's ``write_timing_model``, which sets the
SDC's derates aside; ``model_ocv.tcl`` then moves every setup and hold
arc to the derated figure of its own paths, since a user's derate does not
scale a check, and sets every clock-to-output table to the nominal
arrival, which the user's derate scales (the sign-off command requires at
least 5% on every cell, the models' too). Its setup and hold arcs are
single values, not tables of the input slew: the partition's
data inputs are written at 50 ps, the ``max_transition`` on each of its
input pins, which the top's repair and the view check hold; its clock
pins at the transitions that the top's tree delivers to them
(``flow/stream/view_clocks.tcl``: core_clk 55, 44 and 39 ps at SS, TT and
FF, rx_clk 18, 12 and 10 ps), which the view check holds to within 10 ps.
A clock-to-output table is set to the nominal arrival at the SDC's 10 fF
load plus the pin's own capacitance, which is the load at which a user
looks it up. The reset inputs are bounded by ``set_max_delay
-ignore_clock_latency`` at both levels, so their arcs are written without
the capture clock's latency. The top's own model is written with ideal
clock edges at its clock ports.

Against flat timing, the top timed through the partition's views agrees
within 2% of the core_clk period on every pin group of every copy
(``make view-timing``, ``scripts/view_timing.tcl``); the figures are in
``runs/top_backend.rst``, Section 11.1. The top's own model against flat
timing at its port groups is in ``runs/check_views.rst``.

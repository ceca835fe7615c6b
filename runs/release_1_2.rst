.. ==========================================================================
.. release_1_2.rst
.. Run record: three receiver fixes, laid out and signed off
.. ==========================================================================

==========================================================
Run record: three receiver fixes, laid out and signed off
==========================================================

Release 1.2 mends three receiver defects of release 1.1 in one change to the
RTL, and lays both levels out again with a new run of the flow, since the
databases of release 1.1 were not at hand for a functional ECO. Each defect
has a case in the top-level testbench that fails on release 1.1 (commit
0e24b95) and passes on the changed RTL.

1. Changes
==========

The table below gives each defect, its cause and the change.

==============================  ==============================  ==============================
Defect                          Cause                           Change
==============================  ==============================  ==============================
The frame-end queue held three  ``can_reserve`` in              The flag counts this cycle's
frames: a fourth frame under    ``bbrx_payload_fifo.sv`` was    reservation in both the free
``tready`` low was dropped      registered a cycle early with   words and the end entries, so
(specification 5.3)             a whole end entry as margin     all four entries are used
                                (``end_used < 3``)
A stale room flag could pass    The decision register in        No frame is accepted in the
an acceptance                   ``bbrx_deskew.sv`` reserves a   cycle in which the last one
                                cycle after the decision, and   reserves, so neither
                                neither ``can_reserve`` nor     ``can_reserve`` nor
                                ``pending_free`` counts that    ``pending_free`` is read stale
                                reservation
A CTRL mask change could wait   The mask is taken only in a     While a change waits, the
without bound while streams     cycle with no window open, no   partitions' ``cfg_enable``
locked in turn (interface 4)    mark owed, the merge idle and   (``sync_enable``) is held at
                                no stream locked                0, so no new frame starts
An rx reset left the sync       ``history_count`` in            The history count and the
search window across its gap    ``bbrx_correlator.sv`` was      match pipeline are cleared
(integration 4, interface 4)    cleared only by the core reset  while frame sync sees the
                                                                write side in reset
==============================  ==============================  ==============================

The other registered room flags were read against the same fault. The
``space`` flag of the output FIFO is judged a cycle early with two words of
margin, one for the merge's allocation in flight, which is counted a cycle
late to keep it off the counter, and one for a reservation decided in that
cycle. Neither is known when the flag is registered, so both words stay.
The mark queues' ``mark_room`` is not registered, and a stream has at most
one accepted frame without its mark, so it is exact. The merge's slot
(``pending_free``) is covered by the guard above.

2. Testbench cases
==================

The three cases are appended to existing runs of ``tb/bbrx_tb.sv``, since
the bench has its twelve runs. Each was run on the RTL of release 1.1 with
the same bench and data, and on the changed RTL.

===============  ==============  ===============================================  ============
Case             Run             Release 1.1                                      Changed RTL
===============  ==============  ===============================================  ============
``queue``        backpressure    FRAMES_DROPPED 1 with four frames held by         BENCH PASS
                                 ``tready``, then a time-out on frame 8 of 10
``mask_change``  mask            frame 2 of 3 never finished, FRAMES_DROPPED 5     BENCH PASS
                                 (2 expected)
``sync_reset``   reset_rx        IRQ_STATUS 0x89, a signaling error of stream 3    BENCH PASS
                                 after each of the three rx resets
===============  ==============  ===============================================  ============

The ``sync_reset`` trials assert ``rx_rst3_n`` 2, 3 and 5 ``rx_clk``
cycles before the end of a sync word and hold it 4, 5 and 7 cycles. None of
them shows the false lock of a misread but valid signaling word, which
needs exactly 32 symbols lost and a matching first payload bit; they show
the false signaling error, which the same cause gives.

3. Partition
============

The partition was built from synthesis with ``make stream-gds
stream-handoff`` at eight threads in a clone of commit bdc9175, whose
partition inputs equal those of the commits after it up to e6cf912. It
reached its views in 2 h 28 min (15:45 to 18:13 UTC), 1 h 44 min of it in
detailed route, which ended with no violation after 61 iterations (one M5
spacing marker stayed from the 20th to the 60th). The Vt-swap stage took
setup from -9.0 ps to +0.1 ps with two swaps to SLVT, and the hold margin
was +7.4 ps.

The first sign-off run on that build failed one check, and was stopped
after its routing check:

.. code-block:: text

   FAIL  electrical   7 of 13 items passed
         fail slew/func/SS: 4 pins over; worst u_ldpc_decoder/_13879_/A 0.33 ns (at most 0.32),
              u_ldpc_decoder/_12054_/A 0.3275 ns (at most 0.32)
   PASS  slack        30 of 30 items passed

The four pins are loads of one decoder net. Its driver, an SLVT BUFx6f,
sits beside the flop that feeds it and one load, and five loads lie 60 to
80 um away (41 fF of net). The slew at the far loads comes from the wire's
RC, so the Vt-swap stage's remedy, a faster driver, did not apply. The
grid stage repairs slews with a 20% margin on global-route estimates,
which this net's extraction exceeded. A buffer stage
(``stream_eco_buffer.tcl``, ``6_buffer.odb``) now follows the swaps: it
puts a BUFx4f at the centre of the loads farther than 20 um from the
driver and legalizes only the new buffer. How the nets are then routed
took three runs of the stage:

==========================  ==============================================================
Run                         Result
==========================  ==============================================================
Split nets routed again     The router's 0th iteration reworked the whole partition (1,037
                            markers after it, 26 min); the 1st iteration stopped with
                            DRT-1231 on ``u_phy_capture/sample_q[0]$_DFF_P_/SI``, a pin of
                            an untouched net without an access point
That pin's net also         0th iteration as before; the 2nd iteration stopped with
                            DRT-1231 on ``u_out_packer/dec_data[21]$_SDFF_PN0_/D``
Every net routed again      Destroys every wire and keeps the global routes, so the
from its global route       router draws the whole partition again (result: Section 3.1)
==========================  ==============================================================


3.1 Buffer stage, third run
---------------------------

The third run (20:19 to 22:00 UTC) routed the partition again from its
global routes in 1 h 33 min, with no violation after 28 iterations, and
left no pin over the slew limit on its estimates (setup +35.1 ps there,
with the split nets on placement estimates). The final stage then stopped
on its placement check:

.. code-block:: text

   [WARNING DPL-0006] Site aligned check failed (1).
    u_ldpc_decoder/eco_slew_buffer_05274
   [ERROR DPL-0033] detailed placement checks failed.

``insert_buffer`` had named the buffer in its loads' hierarchy with a
number appended, so the stage's name pattern missed it, the buffer was
locked with every other cell, and the legalizer left it off the site grid.
The stage now finds its new buffers against the cells that stood before the
insertion and checks the placement before routing.

3.2 Buffer stage run to its end, and a second round of swaps
-------------------------------------------------------------

With that change (commit fd3e746) the stage ran to its end in the same
clone (22:46 UTC to 00:11): the buffer was placed on the grid at (52.272,
86.670) um, and the router drew the partition again in 1 h 22 min with no
violation. The final stage's extracted timing then missed setup at two
decoder endpoints, both ``decision`` register to ``decision`` register
paths, which the new route made a few picoseconds longer:

.. code-block:: text

   worst slack max -2.5
   worst slack min 6.3
   tns max -3.2

A second round of Vt swaps now follows the buffer stage (stage
``6_swap``, commit 029bc31): the swap scripts take their input, swap list
and output from the environment, the buffer stage's database is extracted
on its own (``6_buffer.spef``), and the final stage reads ``6_swap.odb``.
Its first run swapped two decoder cells to SLVT (a MAJx2 and an XNOR2x2)
and ended at +2.4 ps setup and +6.3 ps hold in the final stage's extracted
timing, with no slew, capacitance or fanout miss. The first round's stage
was run again on the changed scripts and wrote a database equal byte for
byte to the one before, so the buffer stage's input was unchanged and the
stage was not run again.

3.3 Partition sign-off
----------------------

The partition's sign-off run with ``--record`` (``stream_signoff_08``, in
the clone at commit 933ad32, 00:37 to 01:08 UTC at ``-j 6`` beside the
top's build) passed:

.. code-block:: text

   PASS  electrical   13 of 13 items passed
   PASS  slack        30 of 30 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   figures: bench_throughput_mbps=20745 synth_cells=22866 ... power_mw=5.7429
            period_ns=0.868 setup_slack_ns=0.002405 hold_slack_ns=0.00629
   SIGNOFF PASS bbrx_stream: 27 passed; not applicable: frozen, macros,
            antenna, rebuilt, levels, faults, record

==================  ==========================================================
Figure              ``stream_signoff_08``
==================  ==========================================================
Setup, SS           +2.4 ps (func)
Hold, FF            +6.3 ps
Slew, capacitance   none over
IR drop             0.25% VDD, 0.20% VSS (limit 1.0%)
Power, TT           5.74 mW on the workload run
Cells               22,866 synthesized (20,415 logic cells)
DRC                 0 judged markers (12,754 stock), on 36 of 70 windows
Coverage            lines 99.2%, branches 98.9%
Mutants             93.3% all, 95% control; survivors 19, 31, 97
==================  ==========================================================

With nothing left failing under it, the pending row
``bbrx_stream:electrical`` was removed before the run, since the sign-off
command fails a pending row under which nothing fails.

.. image:: stream_swap_08.png

The partition after the second round of swaps, cells coloured by unit.

4. Top
======

4.1 On the partition's first views
----------------------------------

The top was first built with ``make top-gds`` at eight threads on the views
of the partition's first build, beside the partition's stopped sign-off run
(18:13 to 19:36 UTC), and now goes from detailed route to the final stage
without the Vt-swap ECO (``make top-eco``), which swapped no cell in release
1.1's clean run. Placement repair ended at +5.1 ps, global route at
+27.1 ps setup and +18.3 ps hold, and the detailed route with no violation
after a few stubborn-tile iterations (24 markers at the 7th).

The sign-off command was run on that build with ``--only`` and every check
but ``bench``, ``coverage``, ``mutants``, ``rtl``, ``levels``, ``goals``,
``faults`` and ``record``. All 23 checks that ran passed (run
``top_route_11``): setup +7.2 ps func and +188.8 ps shift at SS, hold
+14.8 ps at FF, IR drop 1.46%, 0 judged DRC markers, 24 of 24 gate-level
runs.

4.2 On the partition's final views
----------------------------------

The buffer stage and the second round of swaps changed the partition's
Liberty views (its LEF stayed the same), so ``make top-gds`` built the top
again from its floorplan, at eight threads in the clone at commit 933ad32,
beside the partition's sign-off run (00:25 to 01:32 UTC). The final stage's
extracted timing read +16.3 ps setup and +10.9 ps hold, and the detailed
route ended with no violation after 8 stubborn-tile iterations.

Its sign-off run with ``--record`` (``top_signoff_12``, 01:32 to 02:13
UTC, ``-j 8`` beside the partition's release run) passed with 29 checks,
the level check against ``stream_signoff_08`` among them:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  drc          3 of 3 items passed
   PASS  mutants      2 of 2 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        2 of 2 items passed
   figures: ... synth_cells=9404 ... power_mw=86.644 period_ns=0.868
            setup_slack_ns=0.015522 hold_slack_ns=0.01087
   SIGNOFF PASS bbrx_top: 29 passed; not applicable: frozen, antenna,
            rebuilt, faults, record

==================  ==========================================================
Figure              ``top_signoff_12`` (estimates through the SRAM's
                    typical-only Liberty)
==================  ==========================================================
Setup, SS           +15.5 ps func (``scan_in[10]`` into partition 1's scan
                    input), +195.2 ps shift
Hold, FF            +10.9 ps (partition 0's ``dec_data[5]`` into an SRAM's
                    write data)
IR drop             1.46% VDD, 1.37% VSS (limit 1.5%), from the assumed bumps
Power, TT           86.64 mW on the workload run
Cells               9,404 synthesized (8,774 logic cells)
DRC                 0 judged markers (122,696 stock), on 103 of 512 windows
Coverage            lines 99.3%, branches 99.1%
Mutants             93.3% all, 95% control; survivors 13, 27, 101
==================  ==========================================================

.. image:: top_route_12.png

5. Checks run and not run
=========================

On the changed RTL (commits 6dd3152 and later, whose RTL and testbench are
unchanged since), the sign-off command's lock, design, bench, coverage and
mutant checks passed at both levels: the top's bench 20 of 20 runs and
mutants with survivors 13, 27 and 101 as before, the partition's 16 of 16
with survivors 19, 31 and 97 (97 is 96 of the earlier draws, moved by the
new port connection in frame sync). ``make mutant-proofs`` ended in
``PROOFS PASS`` on the content of commit 66f9304, after the correlator stub
took the new ``flush`` input and two line ranges moved. ``.ci/run`` passed
on a clean clone of commit 66f9304 in 2,213 s, at the lowest priority
beside both detailed routes. ``make counter-carry`` passed on commit
e6cf912 (CRC_ERRORS reads 0x00010000 after 65,536 frames, 5,177 s of CPU at
the lowest priority).

The own checks on RTL pass on commit c31332d's RTL: ``make xcheck`` (2,504
checks, no control output at X or Z) and ``make latency`` (15 cycles
against 28).

On the new builds (clone at commit 933ad32), ``make signoff-top-checks``
ran the top's sign-off and release runs, the hand-off with its check and
every own check; the partition's release run ran after its sign-off run.
Each step's verdict is a line of ``build/own/summary.txt``:

=================  ======  ============================================================
Step               Result  Figure
=================  ======  ============================================================
stream_release     PASS    SIGNOFF PASS, 28 checks
top_release        PASS    SIGNOFF PASS, 30 checks
scan_stream        PASS    3,129 flops on 8 chains, 576 shift cycles, 0 mismatches
scan_top           PASS    14,479 flops on 36 chains, 774 shift cycles, 0 mismatches
handoff            PASS    views of both levels
check_views        PASS    8 SDC pairs and 12 port groups within 17.4 ps
reset_xcheck       PASS    no control output at X or Z
latency            PASS    15 cycles against 28
gray_skew          PASS    43.3 ps skew, 232.1 ps delay at SS (alone); 37.1 / 228.2 ps
                           in each copy at the top
slvt_stream        PASS    1,333 of 25,709 cells (5.18%)
slvt_top           PASS    51 of 11,169 cells (0.46%)
floorplan_stream   PASS    starting utilization 50.9% (target 52%)
floorplan_top      PASS    top logic 53.9% (target 54%)
clock_stream       PASS    the partition's trees at each corner
clock_hierarchy    PASS    core_clk skew 68.8 ps, insertion 483.4 ps; rx_clk 2.4 ps,
                           67.8 ps (SS)
flat_timing        PASS    func SS +2.4 ps, FF +6.3 ps; shift SS +195.2 ps, FF +6.3 ps
view_timing        PASS    widest difference 11.5 ps at SS, 4.9 ps at FF (bound 17.4 ps)
=================  ======  ============================================================

``.ci/run`` passed on a clean clone of commit f5e08c5 with an empty HOME in
1,736 s, on an otherwise idle machine, above the 20-minute aim.

Not run on the new builds: ``make signoff`` in one piece from an empty
build folder (its steps were run one by one in the clone).

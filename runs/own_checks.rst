.. ==========================================================================
.. own_checks.rst
.. Run record: the project's own checks on the final databases
.. ==========================================================================

===========================================================
Run record: the project's own checks on the final databases
===========================================================

Section 1 is the first pass, on the partition alone; Section 2 is
``make signoff`` run as a whole on both levels.

1. The final partition of stream_signoff_03
===========================================

The own checks of ``make own-checks`` were run one at a time on the final
partition of run ``stream_signoff_03`` (build of commit c2eeb52). The
checks that need the top's final database were not run, because the top's
detailed route had not converged. ``make signoff`` as a whole was not run
in this pass.

The table below gives each check and its result.

=====================  ===========================================  =========================================
Check                  Input                                        Result
=====================  ===========================================  =========================================
scan_stream            ``build/stream/final/final.odb``             PASS: 3,133 flops on 8 chains, 576 cycles
reset_xcheck           RTL of both levels (Icarus)                  PASS
latency                partition RTL (Verilator)                    PASS: worst 15 cycles against 28
gray_skew              final partition, extracted SPEF              PASS: 35.3 ps skew, 209.9 ps delay (SS)
slvt_stream            ``build/stream/final/final.odb``             PASS: 2,408 of 25,451 cells (9.46%)
floorplan_stream       ``build/stream/4_place.odb``                 PASS
floorplan_top          ``build/top/4_place.odb``                    PASS
clock_stream           final partition, extracted (SS and FF)       PASS: core_clk 46.6 / 352.4 ps at SS,
                                                                    rx_clk 3.2 / 75.9 ps at SS
scan_top               top final database                           not run: no top final database
slvt_top               top final database                           not run
clock_hierarchy        both final databases                         not run
flat_timing            both final databases                         not run
=====================  ===========================================  =========================================

The first scan flush on the final partition failed to build, since the
final stage now fills with LVT and SLVT fillers as well, and the flush
loaded only the kit's RVT filler models:

.. code-block:: text

   *** These modules were missing:
           FILLER_ASAP7_75t_L referenced 13215 times.
           FILLER_ASAP7_75t_SL referenced 8454 times.
   SCAN FAIL: build failed, see build/scan/stream/build.log

``tests/scan/run.sh`` now loads renamed copies of the filler models for
each Vt, and the flush then passed.

2. make signoff as a whole
==========================

``make signoff`` ran from start to end on the builds of commit 009a435
(partition run ``stream_signoff_05``, top run 6 with its ECO). Its build
steps found both levels up to date, so it ran the two sign-off runs and
every own check on those databases. ``build/own/summary.txt``:

.. code-block:: text

   PASS  stream_build
   PASS  stream_signoff      SIGNOFF PASS bbrx_stream: 27 passed
   PASS  top_build
   PASS  top_signoff         SIGNOFF PASS bbrx_top: 30 passed
   PASS  scan_stream
   PASS  scan_top
   PASS  reset_xcheck
   PASS  latency
   PASS  gray_skew
   PASS  slvt_stream
   PASS  slvt_top
   PASS  floorplan_stream
   PASS  floorplan_top
   PASS  clock_stream
   PASS  clock_hierarchy
   FAIL  flat_timing   (see build/own/flat_timing.log)

(The sign-off verdict lines are added here from the steps' logs; the record
check passed in both runs, against the figures of ``runs/signoff.csv``.)

=====================  ===========================================  =========================================
Check                  Input                                        Result
=====================  ===========================================  =========================================
scan_stream            ``build/stream/final/final.odb``             PASS: 3,133 flops on 8 chains, 576 cycles
scan_top               both final databases                         PASS: 14,491 flops on 36 chains, 773 cycles
reset_xcheck           RTL of both levels (Icarus)                  PASS
latency                partition RTL (Verilator)                    PASS: worst 15 cycles against 28
gray_skew              final partition, extracted SPEF              PASS: 35.8 ps skew, 211.8 ps delay (SS)
slvt_stream            ``build/stream/final/final.odb``             PASS: 2,700 of 25,454 cells (10.61%)
slvt_top               ``build/top/final/final.odb``                PASS: 15 of 10,715 cells (0.14%)
floorplan_stream       ``build/stream/4_place.odb``                 PASS: 51.2% starting, 57.4% placed
floorplan_top          ``build/top/4_place.odb``                    PASS: region 53.8% starting, 58.8% placed
clock_stream           final partition, extracted (SS and FF)       PASS: core_clk 45.9 / 353.1 ps at SS,
                                                                    rx_clk 3.1 / 76.3 ps at SS
clock_hierarchy        both final netlists and SPEF                 PASS: core_clk 77.6 / 476.6 ps at SS,
                                                                    68.0 / 292.0 ps at FF; rx_clk 3.1 /
                                                                    69.1 ps at SS
flat_timing            both final netlists and SPEF                 FAIL: func SS -50.9 ps on 4 endpoints;
                                                                    func FF +7.9 ps; shift SS +171.4 ps,
                                                                    shift FF +7.9 ps
=====================  ===========================================  =========================================

The four failing endpoints of flat timing are scan inputs of the
partitions fed from ``scan_in`` ports (``runs/top_backend.rst``,
Section 9); the row stands in ``signoff/pending``.


3. The clean run
================

The own checks of the clean run, on the partition of commit eb956c4 and
top run 9, are listed in ``runs/clean_run.rst``, Section 4. Every check
passed but ``view_timing``, which was added with this run; flat timing
passed in both modes at SS and FF (func SS +1.9 ps).

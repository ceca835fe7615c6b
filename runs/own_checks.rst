.. ==========================================================================
.. own_checks.rst
.. Run record: the project's own checks on the final partition
.. ==========================================================================

==========================================================
Run record: the project's own checks on the final partition
==========================================================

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

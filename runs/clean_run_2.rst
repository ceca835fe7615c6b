.. ==========================================================================
.. clean_run_2.rst
.. Run record: make signoff from a clean clone, release 1.1
.. ==========================================================================

=========================================================
Run record: make signoff from a clean clone, release 1.1
=========================================================

``make signoff`` was started at 11:46 UTC on a fresh clone of commit
c602ccf with an empty build folder, at eight threads, on a newly laid
machine with no build of the project, and ran to its end without a stop, a
rerun or a move of its checkout in 6 h 02 min (to 17:48). One step was started by hand
beside it: the top's build, with the same command, while the partition's
sign-off ran (Section 3). Commit c602ccf holds the build inputs of commit
13ccec9; the two commits after it changed run records only. The locked
limits lay beside the clone, as in a checkout of the project. Every step of
``build/own/summary.txt`` passed: both levels' sign-off runs and release
runs end in SIGNOFF PASS, both levels meet their ``die_area_um2`` goals,
every own check passes, and ``signoff/pending`` is empty.

1. Runs before it
=================

Three earlier clean runs after release 1.0 did not reach their end, and
their builds were not used. The run at commit 099d460 (release 1.0's flow)
was stopped in the partition's route when the partition's views had been
corrected (``runs/top_backend.rst``, Section 11.1). The run at commit
dbcb6cb was stopped in the partition's final stage when a development top
on the same views (run 10) had failed flat hold by 1.1 ps (Section 12
there). The run at commit 13ccec9 ended in the partition's detailed route
when its machine was shut down, and that machine's build folders, those of
the first clean run among them, were lost with it. The first two rebuilt
the partition byte for byte as the first clean run had (Section 12.1
there).

2. Partition
============

The partition was built from synthesis to its views in 3 h 17 min (11:46 to 15:03), the detailed route 2 h 10 min of it; this machine routed more slowly than the first clean run's, which took 77 min.
The first clean run's databases were not at hand to compare byte for byte,
so the comparison is by the sign-off's figures against ``stream_signoff_06``
(``runs/clean_run.rst``): every recorded figure is equal (setup 1.92 ps, hold 6.42 ps, 5.7577 mW, 219,197 um of wire, 22,887 synthesized cells), the ECO swapped the same one buffer to SLVT, and the worst paths are the same. The SHA-256 sums of this run's
databases are in ``runs/clean_run_2_sums.txt`` for the next rebuild to
compare with.

==================  ===========================================================
Figure              ``stream_signoff_07`` (c602ccf)
==================  ===========================================================
Verdict             SIGNOFF PASS, 27 checks (lock and goals among them), 15:03 to 15:21
Release run         SIGNOFF PASS, 28 checks (15:21 to 15:59)
Setup, SS           +1.9 ps func (``decision[275]`` to ``decision[489]`` in the decoder), +196.1 ps shift
Hold, FF            +6.4 ps (``u_out_packer/chunk_data[6]`` to ``decision[444]``)
IR drop             0.21% VDD, 0.20% VSS (limit 1.0%)
Power               5.76 mW (``test=workload``, TT)
Cells               22,887 synthesized, 20,434 buffers and ties aside; die 6,521.4 um2 (goal 6,522)
DRC                 0 judged on 36 of 70 windows (12,862 stock markers in 11 rules), 0 opens, 0 shorts
Coverage            99.2% lines, 98.9% branches
Mutants             93.3% (28 of 30) / 95% control (19 of 20)
==================  ===========================================================

3. Top
======

The top is run 10 of ``runs/top_backend.rst`` (Section 12), built on the
partition's new views with a 20 ps hold margin at global route.

To save an hour, the top's build was started by hand in the
same clone when the partition's sign-off began (15:03), with the command
that ``make signoff`` gives it (``make top-gds`` at eight threads), so that
it ran beside the sign-off run instead of after it. It built the top from
synthesis to global route by 15:18 and began a detailed route. At 15:21
``make signoff`` reached its own ``make top-gds``, found every stage to
global route up to date by its content stamps, and began the same detailed
route a second time. The hand-started make and its route were stopped at
15:32 before the route had written anything but its log, which the two
sessions shared; the route of ``make signoff`` wrote the top's databases
from global route on. No stage's output came from two sessions.

==================  ===========================================================
Figure              ``top_signoff_10`` (c602ccf)
==================  ===========================================================
Verdict             SIGNOFF PASS, 29 checks (lock, levels and goals among them), 16:16 to 16:54
Release run         SIGNOFF PASS, 30 checks (16:54 to 17:48)
Setup, SS           +10.0 ps func (``scan_in[10]`` into ``u_stream1/scan_in[2]``), +87.6 ps shift (``u_regs/hold_addr[0]`` to ``cfg_phase_req[0]``)
Hold, FF            +4.7 ps (``u_stream2/dec_data[63]`` into the deskew SRAM of lane 2)
IR drop             1.46% VDD, 1.37% VSS (limit 1.5%), fed from the assumed bumps
Power               86.7 mW (``test=workload``, TT)
Cells               9,392 synthesized, 11,263 placed; die 48,373 um2 (goal 48,373)
DRC                 0 judged on 103 of 512 windows (122,792 stock markers in 16 rules), 0 opens, 0 shorts
Coverage            99.3% lines, 99.0% branches
Mutants             93.3% (28 of 30) / 95% control (19 of 20)
==================  ===========================================================

.. image:: top_route_10.png
   :width: 600

4. Own checks and views
=======================

The table below gives the own checks of the run (``build/own/summary.txt``
and the reports that it names).

===================  ======  ====================================================
Check                Result  Figures
===================  ======  ====================================================
scan_stream          PASS    8 chains, 576 shift cycles of 10 ns
scan_top             PASS    36 chains, 773 shift cycles of 10 ns
reset_xcheck         PASS    2,504 checks, no control output at X or Z
latency              PASS    15 cycles against 28 (rate 3/4, 12 iterations)
gray_skew            PASS    37.8 ps skew and 216.1 ps delay at SS, the partition
                             alone; each copy in the top 34.2 ps and 216.4 ps
slvt_stream          PASS    10.48% of cells (2,679 of 25,562)
slvt_top             PASS    0.39% of cells (44 of 11,263)
floorplan_stream     PASS
floorplan_top        PASS
clock_stream         PASS
clock_hierarchy      PASS    core_clk skew 63.6 ps, insertion 487.6 ps at SS;
                             rx_clk 2.5 ps and 67.9 ps
flat_timing          PASS    func SS +1.9 ps, FF +3.2 ps; shift SS +87.6 ps,
                             FF +3.2 ps; 0 failing, unconstrained or unannotated
view_timing          PASS    40 pin groups at SS and 32 at FF, widest difference
                             12.1 ps (SS) and 6.2 ps (FF) against 17.4 ps, no
                             slew off its bound
handoff              PASS    views of both levels
check_views          PASS    delivered SDC against mode SDC within 0.4 ps; the
                             top's SS model within 5.3 ps of flat timing on all
                             12 port groups (bound 17.4 ps)
===================  ======  ====================================================

5. Not run in it
================

The counter bench and the equivalence runs of the mutant survivors are
not part of ``make signoff`` (``runs/coverage.rst``, Section 7). Both were
run on the same machine beside the clean run, in a checkout of commit
c602ccf: ``make mutant-proofs`` ended in ``PROOFS PASS``, and ``make
counter-carry`` read CRC_ERRORS as 0x00010000 after 65,536 frames and
passed in 3,933 s. ``.ci/run`` passed on a clean clone of commit c602ccf
with an empty HOME in 1,598 s, at the lowest priority beside the clean run.

The sign-off command's DRC judges the windows it draws (36 of 70 windows of
the partition and 103 of 512 of the top), and not the markers of the rules
that stock blocks break too. The first clean run's databases were not at
hand, so the partition's rebuild is compared with it by figures, not by
bytes (Section 2).

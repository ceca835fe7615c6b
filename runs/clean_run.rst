.. ==========================================================================
.. clean_run.rst
.. Run record: make signoff from a clean clone, release 1.0
.. ==========================================================================

=========================================================
Run record: make signoff from a clean clone, release 1.0
=========================================================

``make signoff`` was started at 01:14 UTC on a fresh clone of commit
eb956c4 with an empty build folder, at eight threads, and ran for 3 h 04 min
through the partition and a first top (run 8). Run 8's top sign-off failed
one slew pin, so the run was stopped there, the top's global route was
changed (commit a6de425) and the top's part of ``make signoff`` was run on
its own (``make signoff-top``, commit 03f54ff). The partition was not built
again.

1. Commits of the run
=====================

The clone's checkout was moved six times while the run went on. Each move
is listed below with what it changed. None of them changed an input of a
build stage that had already run, which ``make``'s content stamps confirm:
no stage ran twice.

==========  ==========  ==============================================================
Commit      From (UTC)  What it brought
==========  ==========  ==============================================================
eb956c4     01:14       Start: the elastic buffer fix (7777a2f), the views' slew bound,
                        the scan repeaters and pin buffers, one crossing file, the
                        top tree's own arrival query and one ECO apply script
5366693     02:15       Bench, cases, reference model, documents, pending list only,
                        before the first sign-off step
9c61638     02:49       During the partition's route, before its hand-off stage: the
                        views carry on-chip variation (``model_ocv.tcl``), hand-off
                        targets, flat timing's reference pins
03f54ff     04:18       Top global route splits every net over 120 um (run 9), and
                        ``make signoff-top``; the top rebuilt from global route on
778c45b     04:37       During the top's route: mutant cases, equivalence runs and
                        the partition's extra bench, no build input
129bbf6     05:18       The hand-off SDC writes in a constraints file that the mode
                        SDC sources (``make handoff`` had stopped on the partition's
                        crossing file)
d0716d9     05:54       The same, written out as plain commands (the view check's
                        text rule had failed on the first way)
==========  ==========  ==============================================================

2. Partition
============

The partition was built once, from synthesis to its views, in 2 h 13 min
(01:14 to 03:27, the detailed route 77 min of it, on a machine shared with
other runs). Its ECO swapped one buffer to SLVT. Both sign-off runs of the
table below judged the same build. The first ran at commit 5366693 with no
the locked files' source beside the clone, so ``lock`` was not applicable; the second ran at commit 778c45b with
the lock and the partition's extra bench.

==================  ===================================  ===================================
Figure              ``stream_signoff_06a`` (5366693)     ``stream_signoff_06`` (778c45b)
==================  ===================================  ===================================
Verdict             SIGNOFF PASS, 26 checks              SIGNOFF PASS, 27 checks (lock)
Release run         SIGNOFF PASS, 27 checks              SIGNOFF PASS, 28 checks
Setup, SS           +1.9 ps func, +196.1 ps shift        the same
Hold, FF            +6.4 ps                              the same
IR drop             0.21% (limit 1.0%)                   the same
Power               5.76 mW                              the same
Cells               22,887 synthesized, 25,562 placed    the same
DRC                 0 judged (12,862 stock markers)      the same
Coverage            99.2% lines, 98.9% branches          the same
Mutants             90% / 90%                            93.3% / 95%
==================  ===================================  ===================================

The worst setup path runs inside the decoder, ``decision[275]`` to
``decision[489]``, and the worst hold path from ``u_out_packer/chunk_data[6]``
to ``decision[444]``. Against run 6 (``stream_signoff_05``: +1.1 ps, +7.9 ps,
0.23%) the figures moved because the RTL changed (the elastic buffer's
reset handshake, commit 7777a2f), so the rebuild was not expected to give
run 6's figures. The flow's own repeatability was shown on run 6's
databases, where the stages rerun with the changed scripts gave
byte-identical databases (``runs/top_backend.rst``, Section 10). A second
build of the partition at one commit was not run.

3. Top
======

Run 8 was the top's first build in this run (commit 9c61638). Its sign-off
failed one slew pin: ``place2325/A`` read 353 ps against 320 ps after
extraction, at the end of a 203 um net in the band north of the partitions
that a BUFx6f drove, and the ECO's swap of that driver to SLVT took it only
to 328 ps. The global-route estimate had put the net under 70% of the limit.
The top's global route now splits every net over 120 um (134 buffers on 101
nets in run 9), and the top was built again from its global route on.

Run 9 has no slew pin over at its ECO, and its figures are below.

==================  ==========================================================
Figure              ``top_signoff_09`` (03f54ff and 778c45b)
==================  ==========================================================
Verdict             SIGNOFF PASS, 29 checks (lock and levels among them)
Release run         SIGNOFF PASS, 30 checks (06:21)
Setup, SS           +8.8 ps func (``scan_in[15]`` into ``u_stream1``),
                    +139.7 ps shift
Hold, FF            +10.6 ps (``u_stream3`` into the deskew SRAM of lane 3)
IR drop             1.46% (limit 1.5%), fed from the assumed bumps
Power               86.6 mW (82.0 mW in the partitions and SRAMs)
Cells               9,392 synthesized, 10,817 placed
DRC                 0 judged (122,208 stock markers)
Coverage            99.3% lines, 99.0% branches
Mutants             93.3% / 95%
==================  ==========================================================

Run 9's first sign-off and release runs were not valid. A second sign-off
run of the partition (``stream_signoff_06``) was emptying and rewriting the
partition's run folder while they ran, and the top reads each partition's
power and its verdict on the GDS from that folder. The first top run failed
``levels`` (no partition run had judged the GDS) and recorded 63.6 mW; the
release run that followed passed ``levels`` and read 86.6 mW, which failed
its ``record`` check against the 63.6 mW. Both were run again on the same
build, one after the other, with the partition's folder complete
(``top_signoff_09``, 06:06, and its release run).

4. Own checks and views
=======================

The own checks ran on the partition of section 2 and top run 9. The table
below gives their results (``build/own/summary.txt``).

===================  ======  ====================================================
Check                Result  Figures
===================  ======  ====================================================
scan_stream          PASS    8 chains, 576 shift cycles of 10 ns
scan_top             PASS    36 chains, 773 shift cycles of 10 ns
reset_xcheck         PASS    four-state reset simulation of both levels
latency              PASS    15 cycles against 28 (rate 3/4, 12 iterations)
gray_skew            PASS    37.8 ps skew and 216.1 ps delay at SS, the partition
                             alone; each copy in the top 34.2 ps and 216.4 ps
slvt_stream          PASS    10.48% of cells (2,679 of 25,562)
slvt_top             PASS    0.40% of cells (43 of 10,817)
floorplan_stream     PASS
floorplan_top        PASS
clock_stream         PASS
clock_hierarchy      PASS    core_clk 74.7 ps skew and 477.0 ps insertion at SS;
                             rx_clk 2.5 ps and 67.9 ps
flat_timing          PASS    func SS +1.9 ps, func FF +6.4 ps, shift SS
                             +139.7 ps, shift FF +6.4 ps
view_timing          FAIL    groups apart, listed in ``runs/top_backend.rst``,
                             Section 11.1, and in ``signoff/pending``
handoff              PASS    GDS, LEF, Liberty at SS, TT and FF, netlists, SPEF and
                             stand-alone SDC of both levels (third attempt, see below)
check_views          PASS    delivered SDC against mode SDC within 0.4 ps; the top's
                             SS model against flat timing within 5.4 ps on all 12
                             port groups
===================  ======  ====================================================

``make handoff`` failed twice before it passed. At commit 9c61638 the SDC
generator refused the partition's mode SDC, which sources the crossing
file. At 129bbf6 it wrote that file in with its procedures, and the view
check's text rule failed on the loops and variables. At d0716d9 the file's
commands are written out plain, with the comments of each exception beside
them, and both targets passed.

5. Times
========

``make signoff`` ran 3 h 04 min up to the stop in run 8's sign-off, with
the partition 2 h 13 min of it. ``make signoff-top`` then took 1 h 32 min
for run 9's build, its first sign-off and release runs, the own checks and
the views. The runs after it are listed in section 3. The machine also
carried other work during the run, so these times are upper bounds.

``.ci/run`` on a clean clone of commit 9c61638, with an empty HOME and at
the lowest priority beside this run, passed in 1,317 s (22 min).

6. Not run
==========

The partition was built once, so its repeatability at one commit was not
shown by a second build; the stages' repeatability rests on the reruns of
``runs/top_backend.rst``, Section 10. Run 8's sign-off was stopped before
its end. The counter bench and the equivalence runs of the mutant
survivors are not part of ``make signoff`` (``runs/coverage.rst``,
Section 7).

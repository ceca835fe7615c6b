.. ==========================================================================
.. top_backend.rst
.. Run record: top placement repair, clock tree, route and GDS
.. ==========================================================================

=============================================================
Run record: top placement repair, clock tree, route and GDS
=============================================================

The top's back end runs from its legal placement to GDS in the stages of
``flow/top_backend.mk``. Each stage is one openroad session on four
threads that reads the previous database and writes its own. The SRAM's
Liberty is typical only, so every top-level timing figure is an estimate.

The table below lists the stages.

=====================  ==============================  =====================
Target                 Script                          Database
=====================  ==============================  =====================
``make top-repair``    ``top_place_repair.tcl``        ``4_repair.odb``
``make top-cts``       ``top_cts.tcl``                 ``5_cts.odb``
``make top-grt``       ``top_grt.tcl``                 ``6_grt.odb``
``make top-route``     ``top_route.tcl``               ``6_route.odb``
``make top-final``     ``top_final.tcl``               ``final/final.odb``
``make top-gds``       ``top_gds.py``                  ``final/final.gds``
=====================  ==============================  =====================

Every stage from the repair on sources ``fence_members.tcl`` before each
legalization, and the clock report ``top_clock_report.tcl`` after the tree.
Pictures of any stage come from ``make top-image-STAGE`` (for example
``top-image-6_grt``) in ``build/top/images/``.

Three builds were made. Runs 1 and 2 used the views of the placed
partition (``make stream-views``, with a clock tree built only for the
views). Run 2 differs from run 1 in the SRAM placement of Section 4. Run 3
used the views and GDS that the routed partition's handoff wrote, and
rebuilt the top from its floorplan. Run 3 reached detailed routing.

1. Placement repair
===================

Timing is repaired on the legal placement, with SLVT open to the failing
paths, and the new and resized cells are legalized again with moves of at
most 10 um across and 2 um up or down. Rounds repeat while one gains a
picosecond or more. The gain held after legalization in all three runs,
and one round was enough.

.. code-block:: text

   top_repair: legal        wns_ps   -65.6 tns_ps    -923.1      (run 1)
   top_repair: round 1      wns_ps     1.6 tns_ps       0.0
   top_repair: legal 1      wns_ps     1.6 tns_ps       0.0

The table below gives setup at SS before and after the repair.

=========================  ==============  ==============  ==============
Figure                     Run 1           Run 2           Run 3
=========================  ==============  ==============  ==============
WNS / TNS, legal (ps)      -65.6 / -923.1  -103.9 / -2875  -85.0 / -2508
WNS / TNS, repaired (ps)   +1.6 / 0.0      +5.4 / 0.0      +1.0 / 0.0
Cells resized / added      12 / 2          not counted     not counted
=========================  ==============  ==============  ==============

This confirms the trial of ``runs/top_place.rst`` in the flow: the loss of
detailed placement is repaired after it at almost no cost in area. In run 2
the short legalization found no site for one cell (DPL-0017), and the
stage fell back to the legalizer's default range.

2. Clock tree
=============

2.1 Structure
-------------

core_clk enters at the middle of the north edge. A trunk of BUFx12 (LVT)
runs from a root buffer at the pin down to the row gap above the
partitions, out to the middle of each pair of partitions, and on to the
two ``core_clk`` pins of the pair, so that all four pins see the same
wire and three buffers. The register trees of core_clk and apb_clk are
built by the tree builder with the partition and SRAM clock pins taken off
the nets. The core_clk register tree then hangs on a branch of its own off
the trunk root, delayed by BUFx4 (LVT) buffers until the top registers'
mean arrival at SS matches the middle of the partitions' register
arrivals. That middle is the partition pin's arrival plus the mean of the
``min_clock_tree_path`` and ``max_clock_tree_path`` of the partition's
Liberty view, read from the view of each corner.

Each SRAM has a buffer beside its clock pins (``rclk`` and ``wclk``),
fed from the register branch's root and delayed to arrive 40 ps ahead of
the registers at SS. The early clock gives the SRAM's 50 ps hold (55 ps
with the derate) to its write inputs, and its read data leaves early. A far
SRAM taps the branch ahead of some of its delay buffers. Each ``rx_clkN``
port gets a BUFx4 in the PHY strip in front of its partition pin.

2.2 First attempts
------------------

In the first attempt the SRAM clock pins were put on the nearest leaf net
of the register tree. The deskew SRAMs of lanes 0 and 3 lie 95 um from the
nearest leaf buffer, and their clocks came 200 ps after the registers; the
leaf that served lanes 0 and 1 slowed the lane 1 SRAM too (600 ps against
510 ps). Hold repair on the SRAM inputs then ran out of buffers.

.. code-block:: text

   top_cts: u_deskew/u_lane0/u_sram/u_macro/rclk on clknet_leaf_48_core_clk_regs, 95.6 um from its driver
   [INFO RSZ-0032] Inserted 2908 hold buffers.
   [ERROR RSZ-0060] Max buffer count reached.

With the SRAM branches the second attempt reached the last legalization,
where ten hold buffers of ``phy2_sample`` could not be placed (DPL-0036).
Hold repair had put them at the pins on the die edge, below the PHY strip,
or at the partitions' south pins, between the strip and the partitions.
``fence_members.tcl`` now moves such cells into the core and off the
partitions before each legalization, and a cell that then lies inside a
fence joins its group.

2.3 Skew and insertion
----------------------

The table below gives the clock report after the tree
(``build/top/reports/5_cts_clock.rpt``). A partition's registers span its
pin's mean arrival plus the clock tree paths of its view at that corner.

=================================  ============  ============  ============
Figure                             Run 2, SS     Run 3, SS     Run 3, FF
=================================  ============  ============  ============
Partition pins, mean (ps)          147.3-147.8   150.2-150.8   93.2-93.8
Partition clock tree paths (ps)    309.7-399.0   221.6-280.4   134.5-170.2
Partition registers (ps)           456.9-546.8   371.8-431.2   227.8-264.0
Top registers, mean (ps)           510.9         413.1         238.5
Top registers, spread (ps)         499.0-522.1   402.4-424.6   232.6-242.7
SRAM clock pins, mean (ps)         460.3-481.2   361.3-382.2   200.7-212.2
Delay buffers, register branch     11            7             7
Skew across the hierarchy (ps)     89.9          59.4          36.2
Insertion from the pin (ps)        558.2         455.3         269.5
Limits: skew / insertion (ps)      100 / 600     100 / 600     100 / -
=================================  ============  ============  ============

The register tree's own insertion was 226 ps, against the routed
partitions' 403 ps. The skew is mostly the partitions' own spread (59 ps
at SS in the routed view, 89 ps in the placed one); the top registers span
22 ps. After global route partition 1's pin read 12 ps later than the
others at SS, and the report gave 70.6 ps of skew and 472.6 ps of
insertion.

The table below gives timing before and after the tree's repair in run 3
(setup 5 ps margin with SLVT open, hold 15 ps margin).

=================================  ============  ============
Figure                             Before        After
=================================  ============  ============
Setup WNS / TNS, SS (ps)           -42.2 / -692  +2.9 / 0.0
Hold WNS, FF (ps)                  +3.9          +14.3
Hold buffers                       -             139
=================================  ============  ============

3. Global route
===============

Port buffers were checked on every port: only ``apb_clk``, whose tree
builder left two roots on the port net, needed one. The global route on M2
to M7 had no overflow in any run, and the usage stayed low everywhere
(run 3):

.. code-block:: text

   M2              549987         57883           10.52%             0 /  0 /  0
   M3              737715         62479            8.47%             0 /  0 /  0
   M4              564850         76481           13.54%             0 /  0 /  0
   M5              564254         34278            6.07%             0 /  0 /  0
   M6              661958         61949            9.36%             0 /  0 /  0
   M7              962515          8039            0.84%             0 /  0 /  0
   [INFO GRT-0018] Total wirelength: 200191 um

The global route read -115.0 ps at SS before repair, which 144 resized
cells (135 of them to a faster Vt) and three buffers brought to +30.1 ps
against the 30 ps margin. Hold at FF stayed at +13.2 ps. The worst core_clk
path runs from ``u_stream0/dec_valid`` into a mark queue of lane 0.

With the placed partition's view (run 2) the eight ``phyN_phase_req``
outputs were the worst paths, at -16.8 ps: the top adds 35 ps of clock
(port and its buffer) and 29 ps of output buffer and wire to the 323 ps
that the view gives from its ``rx_clk`` pin, against the 370 ps left by
the 752 ps budget. With the routed view they have +78 ps.

.. code-block:: text

     1    1.2   15.2    4.9    4.9 ^ rx_clk0 (in)
     1    2.4   15.9   29.7   34.5 ^ rx_clk0_buffer1941/Y (BUFx4_ASAP7_75t_L)
     1    2.8   26.2  322.8  357.8 ^ u_stream0/phy_phase_req[0] (bbrx_stream)
     1   11.5   26.6   24.5  382.3 ^ output211/Y (BUFx6f_ASAP7_75t_SL)
                            -16.3   slack (VIOLATED)

In run 1 the tree stage read -117 ps on ``core_rst_n``, whose input delay
then referred to a register's mean arrival, so that the tree's latency used
up its 600 ps bound. The constraint now counts from the port, and the path
has over 400 ps of slack.

4. Detailed route
=================

4.1 SRAM pins off their tracks
------------------------------

The first detailed route (run 1) stopped in its first iteration:

.. code-block:: text

   Failed to find a path between pin u_payload/u_sram1/u_macro/rclk and source aps:
   [ERROR DRT-0255] Maze Route cannot find path of net clock_sram5 in worker of routeBox ( 167580 151620 ) ( 171570 155520 ).

Fifteen nets on SRAM pins of lanes 0 and 1 and payload buffer 1 had no
path. The SRAM's pins are 24 nm squares on M4 at its edge, centred
0.012 um above a multiple of 0.048 um from its origin, which is where the
M4 tracks lie when the origin is a multiple of the track pitch. The
floorplan had snapped the SRAMs to the row height (y = 120.690 um), which
put every pin 18 nm off its track. ``top_floorplan.tcl`` now snaps the
SRAMs' height to the M4 track pitch that it reads from the track grid
(y = 120.816 um). From run 2 on, the router found a path to every pin.

4.2 Convergence
---------------

Run 2 was stopped after its fourth iteration, to free the machine for run 3
on the routed partition. The table below gives the router's markers after
each iteration of both runs. Run 3 was still routing when this record was
written.

=========  ============  ============
Iteration  Run 2         Run 3
=========  ============  ============
0          10,318        9,313
1          4,834         4,142
2          4,553         3,650
3          2,586         1,846
4          stopped       1,331
6                        1,021
8                        770
10                       538
12                       289
14                       243
15                       186
=========  ============  ============

From iteration 10 on every marker lies in one spot, x = 120 to 130 um and
y = 120 to 150 um: the 11.7 um channel of rows between the lane 1 SRAM,
whose pins face east into it, and payload buffer 0. The channel is the west
end of the top logic region, where the placer puts the logic of lanes 0 and
1 (lane 0's SRAM lies 78 um further west) and some of the payload buffer's.
The nets with most markers are those of ``u_deskew/u_lane0``,
``u_deskew/u_lane1`` and ``u_payload``. The mirror-image channel beside the
lane 2 SRAM has none. Global route saw no overflow there, since the
crowding is one of pin access on M2 to M4 next to 200 SRAM pins. The late
iterations run on one core (2 min 27 s of wall time for 2 min 55 s of
CPU), so the run's length is set by that spot.

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 538.
     243 violation type: Lef58EolKeepOut
     152 violation type: Short
      51 violation type: Lef58SpacingEndOfLine
      43 violation type: Metal Spacing
      43 violation type: Lef58CutSpacingTable

A lower cell density in that channel (a partial placement blockage beside
the SRAM's pin edge) or a wider channel at the floorplan is the next step if
the run does not clear the spot.

5. Not run or not checked
=========================

The final stage (fill, extraction, SPEF ``build/top/final/final.spef``),
the GDS with the partition's GDS merged in and the sign-off reading
(``--only timing,layout``) wait for the detailed route of run 3, so no
extracted top-level timing, DRC count or sign-off item is given here. The
GDS writer (``top_gds.py``) was tried on the partition's own DEF, where it
wrote a GDS of the same size as the flow's, and it exits with an error when
a cell has no layout. Flat timing across the hierarchy and the IR drop were
not run.

.. image:: top_grt_03.png
   :width: 600

The picture (run 3 after global route, ``make top-image-6_grt``) shows
the partitions on the south edge, the SRAMs and the top logic region in the
north band, and the clock buffers in dark blue.

6. Route of run 3, second attempt
=================================

The first detailed route of run 3 ended at iteration 15 with 186 markers,
when the session that had started it ended, and wrote no database. The
route was started again from the same global route on eight threads
(``make top-gds``). It gave the same marker count at every iteration
(9,313, 4,142, ... 289, 243, 186 at iteration 15), so the hotspot is a
property of the placement, not of the thread count. It went on with 174
markers at iteration 16, 1,266 at iteration 17, where the router widens
its rip-up, and 242 at iteration 18. The late iterations took about five
minutes each on the shared machine, and the route had not converged when
this record was written. The channel beside the lane 1
SRAM stands in ``signoff/pending`` (``top_route``) with the next step.

An early sign-off run on the global-routed database (``signoff run
signoff/bbrx_top.toml --early build/top/6_grt.odb``) passed every check it
makes: lock, placement (taps on all 10,356 cells), exceptions, constrained
and sdc, with 9,442 timed endpoints and 22 exceptions.

7. Run 4: the cause of the channel's crowding
==============================================

7.1 Diagnosis
-------------

``scripts/density_map.tcl`` prints the standard-cell area in 4 x 6 um bins
of the north band of any top database. In run 3 the bins of the channel
beside the lane 1 SRAM (x = 124 to 132 um) read 99 to 110% after the
legal placement, and the mirror channel beside lane 2 read 58 to 102%. The
global placement had put cells over the SRAMs themselves (up to 60% of the
bins over the lane 1 SRAM), and legalization had packed them into the
nearest rows. The placer's log shows why: placing the region, it counts no
fixed instance inside the region's box, and took its whole box as free.

.. code-block:: text

   [INFO GPL-0032] ---- Initialize Region: top_logic
   [INFO GPL-0008] Fixed instances:                     0
   [INFO GPL-0015] Region area:                  4029.492 um^2
   [INFO GPL-0019] Utilization:                    38.101 %

Trials on the scan-stitched database of run 3, each judged by the density
map after global placement:

=========================================  ==================================
Trial                                      Result
=========================================  ==================================
Region of several boxes, SRAMs left out    the placer reads only the region's
                                           outline: the same 38.1%
Placement blockage over all six SRAMs      counted against every region; the
                                           PHY strip read -2.3% and the
                                           placer diverged (GPL-0305)
Blockages over the four SRAMs inside the   counted (59.9%); no cell over an
region's box                               SRAM; legalization failed
                                           (DPL-0017)
=========================================  ==================================

With the blockages the logic of lanes 0 and 3, whose SRAMs lie outside the
region, piled up at the region's two ends, which lay over the lane 1 and
lane 2 SRAMs, and the legalizer found no room for it.

7.2 Changes
-----------

* The deskew SRAMs of lanes 1 and 2 stand at the outer ends of their
  partitions (x = 84.024 and 218.646 um) instead of their middles, so the
  region's box holds only the two payload SRAMs and its ends lie on free
  rows. The region, sized at 54% as before, is now 70.4 um wide.
* ``top_floorplan.tcl`` puts a placement blockage over each SRAM inside the
  region's box (the two payload SRAMs).
* With that placement the legalizer, given the exclusive region, still moved
  every cell of the region's middle column to its edges (mean 6.7 um, delta
  HPWL 78%). Without the fence the same placement legalized with a mean
  move of 0.4 um and a delta HPWL of 2%. ``top_legalize.tcl``, sourced with
  the top's settings, therefore lifts the fence for each detailed placement
  and restores it with the members that still lie inside; 131 cells
  legalized just past the region's edge leave the group.
* ``top_cts.tcl`` names each clock net apart from the buffer that drives it
  (``clock_trunk_root_net`` and so on), against the SPEF annotation loss
  (STA-1652) seen on run 3.

7.3 Results
-----------

Run 4 ran from the floorplan to global route on four threads, with the
routed partition's views of the previous build. The density map after the
legal placement reads at most 92% in any bin of the band, and mostly 55 to
75% inside the region. The legal placement lost no slack this time: setup
read +27.7 ps at SS after it (-85.0 ps in run 3), so the placement repair
changed nothing.

=================================  ==============  ==============
Figure                             Run 3           Run 4
=================================  ==============  ==============
Setup after legalization (ps)      -85.0           +27.7
Setup / hold after the tree (ps)   +2.9 / +14.3    +4.4 / +13.7
Hold buffers of the tree stage     139             154
Skew / insertion at SS (ps)        59.4 / 455.3    59.4 / 457.3
Setup / hold after global route    +30.1 / +13.2   +31.4 / +12.0
Wire length after global route     200,191 um      164,746 um
Overflow                           0               0
=================================  ==============  ==============

.. image:: top_grt_04.png
   :width: 600

The picture (run 4 after global route) shows the lane 1 and lane 2 SRAMs
at the outer ends of partitions 1 and 2, and the top logic around the
payload SRAMs only.

7.4 Detailed route, final stage and sign-off of run 4
-----------------------------------------------------

The detailed route of run 4 converged after its fifth iteration on four
threads in 29 minutes, where run 3 had not converged after 18:

.. code-block:: text

   [INFO DRT-0199]   Number of violations = 4421.
   [INFO DRT-0199]   Number of violations = 743.
   [INFO DRT-0199]   Number of violations = 602.
   [INFO DRT-0199]   Number of violations = 18.
   [INFO DRT-0199]   Number of violations = 0.
   Total wire length = 142155 um.

The final stage (fill, extraction by the flow) read +32.0 ps of setup at SS
and +11.1 ps of hold at FF; the GDS merged the partition's GDS and left
only the register-file macro empty, as ``GDS_ALLOW_EMPTY`` allows. The scan
flush (``tests/scan/run.sh top``) shifted 773 cycles through all 36 chains
(14,491 flip-flops) with no mismatch.

Run 4 used the views and GDS of the previous partition build, kept in a
copy while the partition was rebuilt, and a copy of
``signoff/bbrx_top.toml`` that named them. Its full sign-off run
(``top_signoff_run4``, not recorded) passed 22 checks, slack among them
(+32.0 ps setup, +11.1 ps hold, both modes at SS, TT and FF), DRC (0
judged markers on the 103 windows the deck drew), LVS, routing, gatesim,
bench, coverage, mutants and power (86.3 mW). It failed these:

=============  ==============================================  ===============================
Check          Finding                                         Change that followed
=============  ==============================================  ===============================
structure      24 unread APB inputs not listed                 listed under [[allow]] with the
                                                               RTL's reason
equiv, rtl     scan muxes: no [[inserted]] entry               entry as at the partition
crossings      1,096 crossings of the register file and the    five [[crossing]] entries
               resets with no entry
electrical     5 slew pins, worst ``output129/A`` 381.3 ps     port buffers at their ports,
               (115 um net to an ``apb_prdata`` buffer) and    30% slew margin at global route
               ``input80/A`` 376.9 ps (port 118 um from its
               buffer)
ir             8.73% at payload SRAM 0 (limit 1.5%), fed over  denser grid, SRAMs up to M7,
               the whole M9 straps                             bumps as power.sources
levels         the partition's report read FAIL at the time    partition rerun
=============  ==============================================  ===============================

The structure, equiv, rtl and crossings entries were checked on run 4's
database with ``--only`` runs, each of which passed. Each SRAM draws
6.33 mW in the power check: its Liberty's own 2.83 mW and the 3.5 mW of
``power.macro_mw``, which the command adds to each instance.

8. Run 5: on this build's partition
===================================

Run 5 rebuilt the top from its floorplan with the views of the partition
rebuilt in this pass (the LEF unchanged), the port buffers moved to their
ports, the 30% slew margin at global route and a first denser grid (M5 and
M6 straps at 5.184 um, M7 and the M8/M9 mesh at 10.368 um, the SRAMs joined
up to M7), fed from bumps 41.472 um apart. Every stage ran on eight
threads. Global route read +34.0 ps of setup and +11.5 ps of hold with no
overflow; the detailed route converged after its seventh iteration.

The sign-off run (``signoff run signoff/bbrx_top.toml -j 8 --record``,
``top_signoff_05``) passed 28 checks, electrical, crossings, equiv, rtl,
structure, DRC, LVS and levels among them, and failed on IR alone:

.. code-block:: text

   FAIL  ir           0 of 2 items passed, 610 s
           fail drop/VDD: 1.7141 % (at most 1.5), 12 mV at u_deskew/u_lane3/u_sram/u_macro (272.128, 137.76)
           fail drop/VSS: 1.9663 % (at most 1.5), 13.8 mV at u_payload/u_sram1/u_macro (172.12, 137.376)
   figures: setup_slack_ns=0.015823 hold_slack_ns=0.011848 power_mw=86.349 wire_length_um=1.4109e+05

The project's own checks on run 5's final databases (``make own-checks``)
passed the scan flush at both levels, the reset simulation, the latency
bench, Gray skew, SLVT share, both floorplan checks and the partition's
clock report, and failed two:

* Flat timing, func at SS: -27.7 ps on two endpoints. ``scan_in[10]``
  reaches a scan input inside ``u_stream1`` over 200 um of top-level wire
  from its port buffer, now at the east edge, and the partition's own chain
  of six hold buffers; and a decoder path inside ``u_stream0`` reads
  -22.2 ps where the partition alone reads +1.1 ps, since the top's clock
  reaches the partition's tree with another slew and a longer common path
  under OCV. Hold at FF (+7.9 ps) and shift mode pass. Sign-off times the
  same paths through the partition's Liberty view and passes them.
* Clock skew across the hierarchy at SS: 103.4 ps (limit 100 ps), from the
  SRAM clock pins, which the tree set 40 ps ahead of the registers, to the
  latest register of ``u_stream1``; insertion 475.3 ps.

The IR estimate (OpenROAD's ``analyze_power_grid`` on run 5's global-route
database, with the sign-off run's instance powers and the kit's sheet and
via resistances; an exploration that is not kept in the flow) read 1.40%
and 1.48% for run 5's grid and bumps. It read 0.84% with the whole M9 fed,
so both the grid below M9 and the bumps' spread counted. With bump rows
every 20.736 um it read 1.23% and 1.12%; with the M7 straps at 5.184 um as
well, 1.07%; with the M5 straps at 2.592 um as well, 0.94% and 0.92%. Run 6
takes that last grid and bumps, and an SRAM clock lead of 20 ps.

.. image:: top_route_05.png
   :width: 600

9. Run 6: signed off
====================

Run 6 took the grid of Section 8's last estimate (M5 straps at 2.592 um,
M6 and M7 at 5.184 um, the mesh at 10.368 um, the SRAMs up to M7), bump
rows every 20.736 um (280 feed points on VDD, 245 on VSS) and an SRAM clock
lead of 20 ps, from the power grid stage on. The tree stage inserted 322
hold buffers (154 in run 5), global route read +30.9 ps and +11.3 ps with
no overflow, and the detailed route converged with 0 markers (132,426 um).

Its first sign-off run passed IR and failed electrical on one pin:
``place1938/A`` read 322.1 ps against 320 ps at SS, at the far end of a
180 um net driven by an RVT ``BUFx6f``. The new ECO stage of the top
(``make top-eco``: ``top_extract.tcl``, ``stream_eco.tcl`` with
``FLOW_LEVEL=top``, ``top_eco_apply.tcl``) moved that driver to LVT of the
same size, with every wire kept, and the final stage now reads
``6_eco.odb``. The sign-off run on it
(``signoff run signoff/bbrx_top.toml -j 8 --record``):

.. code-block:: text

   PASS  ir           2 of 2 items passed
           note: static, with ideal supplies: VDD at the 280 points of power.sources; VSS at the 245 points of power.sources
   PASS  drc          3 of 3 items passed, 1030 s
   SIGNOFF PASS bbrx_top: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   figures: setup_slack_ns=0.012019 hold_slack_ns=0.012186 power_mw=86.36 wire_length_um=1.3243e+05

=================================  ======================================
Figure                             Value
=================================  ======================================
Setup, SS, func / shift            +12.0 ps / +171.4 ps
Hold, FF, func and shift           +12.2 ps
Worst setup path                   ``u_stream1`` to ``scan_out[15]``
Static IR drop                     1.46% (10.2 mV), limit 1.5%
Power (workload)                   86.4 mW, 81.7 mW of it in the macros
Placed cells of the top            10,715
DRC                                0 judged markers (120,180 in rules
                                   that stock blocks break too)
Mutants caught, all / control      93.3% / 95%
=================================  ======================================

The drop is within its limit by 0.04 points of the supply: the grid is
what this figure rests on, and any change to it needs the run again.

The own checks on run 6's final databases (``make own-checks``) passed all
but flat timing. Clock skew across the hierarchy read 77.6 ps at SS
(103.4 ps in run 5) with 476.6 ps of insertion. Flat timing fails at SS in
func mode on four endpoints, each a ``scan_in`` port into a scan input of a
partition (worst ``scan_in[6]``, -50.9 ps): since the port buffers stand at
the east edge, each such net crosses up to 250 um of the top on one
repeater before the partition's chain of hold buffers, which flat timing
sees with that wire's slew and the partition's view does not. The decoder
path of run 5 passes. In func mode the scan inputs are not selected
(``scan_en`` is 0), but the constraints time them, so the miss stands in
``signoff/pending``.

.. image:: top_route_06.png
   :width: 600

10. Clock arrivals and the ECO apply script, rebuilt against run 6
==================================================================

The tree stage and its clock report (``top_cts.tcl``,
``top_clock_report.tcl``) read the register arrivals through procedures
inside ``/opt/signoff/sdc.tcl`` that are not its documented interface.
They now query OpenSTA themselves. ``clock_pin_times`` walks the clock
paths on the pin's vertex with OpenSTA's path iterator and keeps the
earliest and latest rising arrival of the clock at each corner. The
report's register list is ``all_registers -clock core_clk -clock_pins``
without the blocks (partitions and SRAMs), and the delay loop of the tree
stage takes the registers' mean from ``mean_clock_arrival core_clk slow``.
The repair stage's stamp no longer includes the clock report, which it
does not source. The two ECO apply scripts, which differed only in the
settings they sourced, became one (``eco_apply.tcl``) that takes the level
from ``FLOW_LEVEL`` like ``stream_eco.tcl``.

10.1 Clock tree stage
---------------------

Each stage ran on four threads in a copy of run 6's builds, first with the
scripts of run 6 and then with those of commit a0822de (the global route
and final stages with the latter only). The repair stage
also ran again, because its stamp changed. The table below compares the
outputs with run 6's own files.

=================================  ======================  ======================
Output                             Scripts of run 6        Commit a0822de
=================================  ======================  ======================
``4_repair.odb``                   (not rerun)             byte-identical
``5_cts.odb`` and its DEF          byte-identical          byte-identical
Delay buffers (register / SRAM)    7 / 3                   7 / 3, same places
Top registers, partitions (SS)     408.7 / 403.7 ps        408.7 / 403.7 ps
``5_cts_clock*.rpt``, timing rpt   identical               identical
Skew / insertion, SS               58.8 / 459.1 ps         58.8 / 459.1 ps
Skew / insertion, FF               36.4 / 270.4 ps         36.4 / 270.4 ps
``6_grt.odb``, ``6_grt_clock.rpt`` not rerun               identical
``final_clock.rpt``, final DEF     not rerun               identical
=================================  ======================  ======================

The final stage was run on run 6's ``6_eco.odb``, and its SPEF differs
from run 6's only in the date line. The stage logs match line for line
but for run times. Cutting the tree (timing disabled through
``clock_registers`` or ``clock_trunk_pair0``) makes the report stop with
an error instead of giving a figure.

10.2 ECO apply stage
--------------------

Both levels' ECO stage (``make stream-eco``, ``make top-eco``) ran on
copies of run 6's routed databases and parasitics, first with the two old
apply scripts and then with ``eco_apply.tcl`` (commit 734dc9c). The table
below gives the results.

==========  ===================================  ======================
Level       Swaps                                ``6_eco.odb``
==========  ===================================  ======================
Partition   3 to SLVT in ``u_ldpc_decoder``      byte-identical
Top         ``place1939`` BUFx6f RVT to LVT      byte-identical
==========  ===================================  ======================

The partition's final stage, run on the new ``6_eco.odb``, gave the same
``final.odb``, DEF and netlist as run 6. Its LEF, Liberty and netlist
views came out unchanged, and its SPEF views differ only in their date
line.

10.3 What make rebuilds
-----------------------

The first commit changes the stamps of the top's repair, tree, global
route and final stages, so the top is rebuilt from its repair stage on.
The repair, tree and global route stages gave run 6's databases, so the
route starts from the same ``6_grt.odb``, but the route itself was not
run again. The second changes
only the two ECO stamps. After it a make of both levels reruns the ECO,
final and GDS stages of each level and the partition's views, and since
those views are unchanged, no earlier stage of the top runs again. Note
that ``make -n`` lists every stage downstream of any stamp, because every
stamp rule runs each time. The lists above come from dry runs in which
the stamps whose content had not changed were given as old files
(``-o``). A dry run can also list too little. After the partition's ECO
had been rewritten, a real make of the top's ``6_eco.odb`` also ran the
partition's final stage and views, which the dry run had not listed,
because every top stage depends on the partition's views through its LEF.

The route, extraction and GDS stages and the sign-off runs were not run
again for these changes.

11. Run 7: the partition pins
=============================

Run 6 passed the top's sign-off while flat timing failed four scan input
paths by up to 50.9 ps. The partition's views had been written with no
input edge at all, so each setup arc held for a step at the pin, and
nothing at the top bounded the edge. Timed through the views, run 6's top
delivered 123 of the 164 data input pins of the four copies with more than
50 ps at SS, the worst ``u_stream0/scan_in[1]`` with 669 ps, and the cfg
and reset pins reached 190 to 310 ps from register-file buffers up to
100 um away. The resizer holds the limit at a driver's output, not at a far
load, so it had repaired none of them.

The fix has three parts. ``stream_handoff.tcl`` gives every data input
pin of the views a max_transition of 50 ps and writes the setup arcs at
that edge and the hold arcs at a step. ``top_place_repair.tcl`` removes the
repairs' buffers from the scan inputs and places repeaters every 60 um
along the east margin and the band north of the partitions, 89 of them.
``partition_pin_buffers.tcl`` puts a BUFx4 just outside the partition at
every input pin whose edge is over 35 ps (70% of the bound), at placement
(43 buffers in run 7) and twice at global route (none needed).

Run 7 is a development build: the top of commit e879ca2 on run 6's
partition, whose views were written again with the bound. The figures
below come from ``make flat-timing view-timing`` on it, and from
``scripts/view_timing.tcl`` on run 6's top with the same views (the
"before" column of the slew line).

==========================================  ======================  ======================
Figure                                      Run 6                   Run 7
==========================================  ======================  ======================
Flat timing, func SS / FF                   -50.9 / +7.9 ps         +1.1 / +7.9 ps
Flat timing, shift SS / FF                  +171.4 / +7.9 ps        +129.9 / +7.9 ps
Worst scan_in path, flat, func SS           -50.9 ps                +15.8 ps
Data input pins over 50 ps, SS              123 of 164 (669 ps)     0 of 164
Top route, setup / hold                     +12.0 / +12.2 ps        +10.2 / +10.1 ps
View against flat, cfg_* and scan_in, SS    +47.2 and +99.0 ps      -1.6 to +0.2 and
                                                                    -5.3 to -1.2 ps
==========================================  ======================  ======================

Func SS's +1.1 ps in run 7 is the partition's own decoder path, the same
as its sign-off. The slew bound was seen to fail on a bad input: run 6's
top with the new views fails ``view_timing`` on its 123 pins.

11.1 The top through the views against flat timing
---------------------------------------------------

``view_timing.tcl`` compares, for every pin group of every copy, the worst
slack of the top timed through the views with that of flat timing, and
allows 17.4 ps (2% of the core period). It failed in the first clean run's
top (run 9, ``runs/clean_run.rst``) on most groups, 19 to 52 ps
pessimistic and up to 249 ps optimistic. Three attempts were made at it:
the views written nominal (run 7: the input groups within 6 ps at SS, but
20 to 31 ps optimistic at FF), the views with the SDC's on-chip variation
put back into each arc (run 9: the table's "before" column), and the one
below, which reads each remaining difference down to its cause on one
pin's paths in both sessions (``report_checks -format
full_clock_expanded`` through ``u_stream0/phy_sample[1]``,
``u_stream0/sig_valid``, ``u_stream0/core_rst_n`` and
``u_stream0/sig_word[0]``):

* Clock-to-output arcs were derated twice: ``model_ocv.tcl`` put the
  derated arrival into each table, and the top's 5% derate scaled the
  view's delay arcs again (``sig_valid``: 522.2 ps read against 497.3 in
  the table, 25 ps at SS, 12 ps at FF). The tables now hold the nominal
  arrival. A derate of 1.0 on the partition's cell at the top was tried
  first and fails the sign-off command's ``sdc`` check, which wants at
  least 5% on every cell (``signoff run --only timing`` on run 9's top);
  a check arc is not scaled by a derate, so the setup and hold arcs keep
  their derated figures.
* The tables were set at the SDC's 10 fF, but the top looks them up at its
  load plus the view pin's own capacitance (4.1 fF on ``sig_valid``, the
  partition's wire), 28 ps late at SS. They are now set at 10 fF plus that
  capacitance.
* The views were written with an ideal edge at the clock pins, where the
  top's tree delivers 52 to 54 ps (core_clk, SS) over a long trunk wire:
  each register's clock arrived 14.6 ps earlier in the model than in the
  chip, so setup arcs read pessimistic and clock-to-output arcs
  optimistic by about that much. The views are now written with the
  clock transitions of ``flow/stream/view_clocks.tcl`` (the worst of run
  9's four copies, rounded up), and ``view_timing`` fails when a copy's
  pin lies more than 10 ps from them.
* The resets are bounded by ``set_max_delay 600 -ignore_clock_latency``
  at both levels, but ``write_timing_model`` wrote their arcs less the
  capture latency (230 ps on core_clk, 52 ps on rx_clk). Their arcs are
  now written without it.
* ``view_timing`` itself resolved the rx_clkN budgets from each
  partition's rx_clk pin, since the views' clock pins count as registers
  in that session, where flat timing and the sign-off's resolved
  constraints (``effective.sdc``) count them from the ideal edge (33.4 ps
  on ``phy_sample``). It now holds the partitions' clock pins at 0 while
  it reads the SDC, as flat timing does.
* ``view_timing`` read the kit's plain clock-gate Liberty, which in shift
  mode stops every edge at the top's gates, so the gated registers behind
  ``sig_*`` went untimed at FF; it now reads the copies that flat timing
  reads (``gate_liberty.tcl``).

The "after" figures come from views written with this commit's scripts
on the first clean run's partition database (``stream_signoff_06``),
timed with run 9's top database, which was built with the earlier views.
Groups of ``u_stream0``, view slack less flat slack (ps); negative means
the views are pessimistic:

==================  =========  =========  =========  =========
Group               func SS    func SS    FF, both   FF, both
                    before     after      before     after
==================  =========  =========  =========  =========
``cfg_*``           -18.9      -4.7       +3.2       -4.8
``scan_in``         -22.7      -8.4       +4.8       -5.1
``phy_sample``      -47.0      -8.6       +16.1      -2.9
``dec_*``           -35.8      -4.1       -13.5      +2.2
``sig_*``           -42.1      -4.1       -14.2      +0.5
                                          (+41.3 in
                                          shift)
``sts_*``           -27.4      -2.5       -17.3      +2.7
``scan_out``        -11.9      -3.1       -15.9      +2.0
``phy_phase_req``   +24.5      -1.1       -19.8      +1.5
``core_rst_n``      +248.7     -9.4       untimed    untimed
``rx_rst_n``        +42.2      -9.8       untimed    untimed
==================  =========  =========  =========  =========

Over all four copies, the widest difference is 13.4 ps at SS in both
modes (``core_rst_n`` of ``u_stream2``, views pessimistic) and 5.2 ps at
FF in both modes, and every session passes. The remaining pessimism at SS
is mostly the data inputs' arcs, written at the 50 ps bound while the top
delivers 20 to 25 ps. Flat timing is unchanged by these changes (func SS
+1.9, FF +6.4, shift SS +139.7, FF +6.4 ps).

The check was seen to fail on a bad input: with the SS clock transition
of ``view_clocks.tcl`` set to 30 ps for core_clk, ``view_timing`` failed
on the eight core_clk pin transitions (46.9 to 54.2 ps, more than 10 ps
from 30).

12. Run 10: the top on the new views
====================================

Run 10 is a development build of the top at commit dbcb6cb on the first
clean run's partition (whose rebuild at that commit was byte-identical,
Section 12.1), made while the clean run went on, to see the top's result
ahead of it. Its sign-off passed every check but ``levels`` and
``record``, which need the partition's own sign-off run, with +11.1 ps of
setup and +0.5 ps of hold, and flat timing failed hold at FF:

.. code-block:: text

   flat_timing  func  FF hold  FAIL  worst -1.1 ps  tns -2.0 ps  failing 3
     u_stream3/u_out_packer/dec_data[63] -> u_deskew/u_lane3/u_sram/u_macro
     wdata_in[63]: arrival 309.7 ps, required 310.7 ps (50.0 ps SRAM hold)

The views now read the partition's clock-to-output arcs as flat timing
does, where the old tables had given these paths about 10 ps more, and
the top's tree is balanced to the views' clock latency, which grew with
the clock transition at the pins. The global route had left the SRAM data
inputs at +10.2 ps, its 10 ps margin, and routing took about 10 ps of it
(the SRAM clock reads later once extracted). The global route's hold
margin is now 20 ps (commit 13ccec9), and run 10 was built again from its
global route.

The pin tables of ``flat_timing`` and ``view_timing`` also read each leaf
pin's slack property, which at hold lay up to 21 ps away from the worst
path through the pin (``u_stream3/sts_overflow`` in run 10: 192.3 ps
against a path of 171.1 ps) and put that group 16.2 ps apart at FF. Both
now take the worst path through each pin (into it, for a view's input).

==========================================  ==============  ==============
Figure                                      Run 10, margin  Run 10, margin
                                            10 ps           20 ps
==========================================  ==============  ==============
Hold buffers at global route                20              343
Sign-off setup / hold (``--only timing``)   +11.1 / +0.5    +10.0 / +4.7
Flat timing, func FF                        -1.1 ps         +3.2 ps
Flat timing, shift SS                       not run         +87.6 ps
``view_timing``, widest at SS / FF          12.5 / 6.0 ps   12.1 / 6.2 ps
==========================================  ==============  ==============

The hold buffers on the scan paths took shift-mode setup from +139.7 to
+87.6 ps. The clean run at commit 13ccec9 builds this top again
(``runs/clean_run_2.rst``).

12.1 Repeatability of the partition
-----------------------------------

The clean run at commit dbcb6cb (stopped in the partition's final stage,
when the top's result above was known) rebuilt the partition at eight
threads from an empty folder. Its synthesis netlist and its floorplan,
placement, global-route, route and ECO databases are byte-identical to
those of the first clean run (``stream_signoff_06``). Its ``5_cts.odb``
differed in its bytes, while the global-route database built from it was
identical; in the clean run at commit 13ccec9 that database is identical
to the first run's as well. What the byte difference holds was not
looked into.


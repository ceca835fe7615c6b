.. ==========================================================================
.. floorplan.rst
.. Outlines, pitches and utilization of both levels
.. ==========================================================================

=========================
Mothallah-BBRX, floorplan
=========================

1. Design
=========

Both floorplans follow the data flow. In the stream partition samples enter
on the south edge and decoded words leave on the north edge. At the top the
four partitions sit in a row on the south edge, under their PHY pins, and
the SRAMs and the top's own logic share a band along the north edge. Every
size below is derived from the synthesized cell areas, and the scripts
(``flow/scripts/stream_floorplan.tcl`` and ``top_floorplan.tcl``) compute
them again from the netlist on every run. The figures quoted here are those
of the netlists listed in ``runs/``.

All outlines and pitches that must repeat on the top's tracks are multiples
of 1.728 um, the least common multiple of the 0.054 um placement site and
the 0.048 um (M5) and 0.064 um (M7) track pitches.

2. Stream partition
===================

2.1 Outline
-----------

The core is the synthesized cell area at the starting utilization of 52%.
The aspect ratio is chosen so that the top comes out as a 2:1 rectangle: with
four partitions of width w in a row, about 40 um of channels and margins,
and about 55 um of PHY strip and north band, 2:1 requires
h + 55 = (4w + 40) / 2, which for a core of 6,064 um2 gives w = 64 um and
h / w = 1.45. The width is then rounded up to the grid and the height to the
grid and to row pairs, which lowers the starting utilization slightly.

The table below gives the outline of the current netlist.

=====================================  ====================
Item                                   Value
=====================================  ====================
Synthesized cells                      22,968
Synthesized cell area                  3,153.4 um2
Core target at 52%                     6,064.2 um2
Die                                    67.392 x 96.768 um
Die in grid pitches                    39 x 56
Core (1.08 um margin, row pairs)       65.232 x 94.500 um
Starting utilization                   51.2%
Placed utilization (scan, taps,        57.4%
repair)
=====================================  ====================

2.2 rx_clk strip
----------------

The rx_clk registers and the gates that feed only them are fenced into a
strip of rows along the south edge, beside the PHY pins, so that the rx_clk
tree stays local and shares no tracks with the core_clk tree. The members are found by query: the
registers that ``all_registers -clock rx_clk`` returns, and the gates in
their fan-in that feed no core_clk register. The strip is sized at 45%
utilization but never below 12 rows, to leave room for the hold delay cells
on ``phy_sample`` and for the tree.

The table below gives the strip of the current netlist.

=====================================  ====================
Item                                   Value
=====================================  ====================
Members                                365 cells, 56.4 um2
Rows                                   12 (3.24 um)
Strip utilization                      27%
=====================================  ====================

The core-side read logic of the elastic buffer is placed just above the
strip.

2.3 Pins
--------

All signal pins are on M5, on the north and south edges. Each group takes a
fixed span of its edge, so that every copy of the partition presents the
same order to the top. The clock pins sit at the middle of their edges.

The table below lists the spans as fractions of the width, west to east.

=========================================  ======  ============
Pins                                       Edge    Span
=========================================  ======  ============
``cfg_*``, ``core_rst_n``                  north   0.04 - 0.20
``scan_en``, ``scan_in``, ``scan_out``     north   0.22 - 0.34
``sig_*``                                  north   0.36 - 0.48
``core_clk``                               north   0.50
``dec_*``                                  north   0.52 - 0.88
``sts_*``                                  north   0.90 - 0.96
``rx_clk``                                 south   0.50
``rx_rst_n``, ``phy_*``                    south   0.35 - 0.65
=========================================  ======  ============

2.4 Power and routing
---------------------

M1 and M2 carry the rails at the 0.54 um row-pair pitch. Vertical M5 straps,
0.12 um wide at a pitch of 5.184 um (three grid pitches) from an offset of
1.296 um, run the full height and are the partition's supply pins, so that
the top reaches them from M6 at the same place in every copy. Signals route
on M2 to M5 and clocks on M4 and M5.

2.5 Scan
--------

Flip-flops are swapped for SDFH scan flip-flops after the floorplan and
stitched after global placement, one chain per clock domain. The core_clk
flip-flops are split into seven vertical stripes of equal count, and each
chain runs down the first half of its stripe and back up the second, so that
both ends lie near the scan pins. No chain ends on a synchronizer's first
stage.

The table below gives the chains of the current netlist.

=====================================  ==========  ===============
Chains                                 Clock       Flip-flops
=====================================  ==========  ===============
0                                      rx_clk      109
1 to 7                                 core_clk    432 each
=====================================  ==========  ===============

3. Top
======

3.1 Outline
-----------

The partition pitch is the partition width plus a 10.368 um channel (six
grid pitches, below the 12 um limit). With 5.184 um side margins the die
width is 2 x 5.184 + 4 x 67.392 + 3 x 10.368 = 311.040 um, and the die
height is half of it. The partition row stands on the PHY strip and a gap,
rounded up to the grid. The north band takes the rest of the height.

The table below gives the outline with the current partition abstract.

=====================================  ====================
Item                                   Value
=====================================  ====================
Die                                    311.040 x 155.520 um
Partition pitch                        77.760 um (45 pitches)
Channels                               10.368 um, no rows
PHY strip                              1.08 to 7.56 um
Partition row                          y = 8.640 um
North band                             107.568 to 154.440 um
                                       (46.872 um)
=====================================  ====================

3.2 Macros
----------

Deskew buffers 0 and 3 are centred over partitions 0 and 3; deskew buffers
1 and 2 stand over the outer ends of partitions 1 and 2, one halo in from
the partition's edge, so that the top logic region between them holds no
deskew buffer (centred, they lay at the region's two ends, where the logic
of the outer lanes piled up onto them: ``runs/top_backend.rst``, Section 7).
The two payload buffers
flank the AXI4-Stream pins at the middle of the north edge. The SRAM's pins
are on its west edge, so the SRAMs west of the middle are mirrored (MY) to
face the top logic. Every macro has a 1.08 um halo without rows. The SRAMs'
origins lie a whole number of M4 track pitches (0.048 um) above the die's,
so that their M4 pins sit on the tracks. Off the tracks the router finds
no path to the pins.

The table below lists the placed macros (lower-left corner).

=====================================  ======  ====================
Instance                               Orient  Origin (um)
=====================================  ======  ====================
``u_stream0`` to ``u_stream3``         R0      5.184 + 77.760 N, 8.640
``u_deskew/u_lane0`` SRAM              MY      34.668, 120.816
``u_deskew/u_lane1`` SRAM              MY      84.024, 120.816
``u_deskew/u_lane2`` SRAM              R0      218.646, 120.816
``u_deskew/u_lane3`` SRAM              R0      267.948, 120.816
``u_payload/u_sram0``                  MY      134.676, 120.816
``u_payload/u_sram1``                  R0      167.940, 120.816
=====================================  ======  ====================

3.3 Top logic region
--------------------

The top's own logic is fenced into a region centred in the north band and
sized at the starting utilization of 54% (design review R8). The region is
widened four sites at a time until its rows, cut around the SRAMs, hold the
synthesized logic at 54%. The global placer counts a placement blockage
but no fixed instance inside the region's box, so each SRAM inside it (the
two payload buffers) carries a placement blockage over itself and its
halo. The legalizer runs with the fence lifted and restores it afterwards
(``flow/scripts/top_legalize.tcl``).

The table below gives the region of the current netlist (floorplan check
on the legal placement of run 4).

=====================================  ====================
Item                                   Value
=====================================  ====================
Top synthesized area, SRAMs aside      2,951.0 - 6 x 275.2
                                       = 1,299.8 um2
Rows needed at 54%                     2,407.0 um2
Region                                 70.416 x 46.872 um
Rows in the region                     2,415.2 um2
Starting utilization                   53.8%
Placed utilization (scan, repair)      57.1%
=====================================  ====================

The rest of the north band holds no logic of its own and takes decap and
fill. The 44 port buffers of the PHY pins (``phyN_*``, ``rx_rstN_n``) are
fenced into the PHY strip.

3.4 Pins
--------

Pins on the north and south edges are on M7 and those on the west and east
edges on M6. The PHY pins of stream N lie on the south edge under the middle
30% of partition N, with ``rx_clkN`` at its centre.

The table below lists the other groups as fractions of their edge.

=========================================  ======  ============
Pins                                       Edge    Span
=========================================  ======  ============
``m_axis_*``, ``core_clk``,                north   0.46 - 0.54
``core_rst_n``
``apb_*``                                  west    0.20 - 0.80
``scan_*``                                 east    0.20 - 0.80
=========================================  ======  ============

3.5 Power and routing
---------------------

The grid is built by ``flow/scripts/top_pdn.tcl`` from the pitch
``strap_pitch`` (10.368 um) of ``flow/top/settings.tcl``. The top's
standard cells have M1 and M2 rails and M5 straps at a quarter of it
(2.592 um). M6 straps at half of it (5.184 um) cross everything and join
the partitions' M5 pins; M7 straps, also at 5.184 um, and an M8 and M9 mesh
at 10.368 um carry the supply down from the bumps on M9. The SRAMs' M4 pins
are joined by M5, M6 and M7 straps at 2.592 um over each SRAM. The assumed
bumps stand in columns 41.472 um apart and rows 20.736 um apart, each
feeding its M9 strap at five points (Section 7 of ``doc/integration.rst``
and ``[power]`` in ``signoff/bbrx_top.toml``). Signals route on M2 to M7
(over the partitions on M6 and M7), and M8 and M9 carry power only. This
is the grid of the top's run 6 and later (``runs/top_backend.rst``,
Sections 8 and 9); the run-4 grid had M5 and M6 straps at 10.368 um, M7
at 20.736 um and the mesh at 41.472 um.

3.6 Scan
--------

The table below gives the top's own chains; chains 0 to 31 are the
partitions'.

=====================================  ==========  ===============
Chains                                 Clock       Flip-flops
=====================================  ==========  ===============
32                                     apb_clk     74
33 to 35                               core_clk    628, 628, 629
=====================================  ==========  ===============

4. Estimates
============

The top's timing rests on the SRAM's typical-only Liberty (with a 10%
derate) and on a timing model of the placed partition whose clock tree was
built only to write the model. Every top-level timing figure is therefore an
estimate until the partition's own tree and routing exist.

.. ==========================================================================
.. top_place.rst
.. Run record: top floorplan and placement with the partition abstract
.. ==========================================================================

=========================================================
Run record: top floorplan and placement, partition abstract
=========================================================

The top of commit 911da52 was synthesized with the partitions as black
boxes (9,412 cells, 1,957 flip-flops, 1,299.6 um2 without the SRAMs) and
placed around an abstract of the placed partition
(``make stream-views top-place top-timing top-check``). Figures that rest on
the SRAM's typical-only Liberty or on the partition's model are estimates.

The floorplan, with the macros in place and the region drawn as a frame, is
shown below.

.. image:: top_floorplan.png
   :width: 600

The first two placements failed in legalization.

.. code-block:: text

   [INFO DPL-0035]  u_payload/rebuffer2659
   [INFO DPL-0035]  u_deskew/place1569
   [ERROR DPL-0036] Detailed placement failed.

Buffers that timing repair inserts join no group, so those that global
placement left inside the fenced top logic region could not stay there, and
the nearest legal rows outside lay beyond the legalizer's reach. Before
detailed placement, a cell without a group that lies in a region and shares
a net with a member now joins that region (``region_members.tcl``; 210
cells at the top, 41 in the partition's rx_clk strip).

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_deskew/u_lane1/read_word\[51\]$_DFF_P_.

The second failure came from ``cut_rows -row_min_width``, which was meant to
clear the 10.4 um channels between partitions but also removed the 11.7 um
rows between deskew buffer 1 and payload buffer 0, inside the region. Rows
are now cut only around the macros, and the channel rows are removed by
their place. The region then needed 87.3 um of width instead of 104.1 um.

The third run placed, and the table below gives its figures.

=================================  ====================
Figure                             Value
=================================  ====================
core_clk WNS / TNS (ps)            -127.0 / -4,532.1
rx_clkN WNS (ps)                   59.8 to 79.8
apb_clk WNS (ps)                   402.8
Hold at FF, ideal clocks (ps)      -83.7
Cells (taps aside)                 9,814
Area with macros (um2)             29,270.4
Region utilization, start / placed 53.9% / 58.8%
SLVT cells                         24
=================================  ====================

.. code-block:: text

   placed_timing: wns_ps -127.0 tns_ps -4532.1 hold_ps -83.7 cells 9814 area_um2 29270.4
   check_floorplan: PASS

The worst setup paths run from the output FIFO's free-word count through the
merge's turn and pop logic into a deskew lane's read pointer, 18 to 20 cells
in one cycle (``u_payload/free_words[3]`` to ``u_deskew/u_lane3/rd_ptr[0]``,
926.4 ps against 799.3 ps required). Wire is a small part of it. The PHY
outputs meet their budget from the rx_clkN pin with the model's estimated
insertion of 76 to 93 ps (``phy0_phase_req[0]``, 78.8 ps of slack).

Paths out of the partitions reach the top's registers with -13.8 ps
(``u_stream0/dec_eof`` to ``u_deskew/u_lane0/marks[3][4]``) to +10.8 ps of
slack, and paths into them keep 454 to 485 ps (``cfg_*``). The first figure
carries the partition's whole estimated insertion against an ideal top clock,
which the top's tree will match; the 500 ps that the partition's SDC leaves
outside its core-side ports is otherwise ample.

The worst hold paths run from a partition's ``dec_data`` into a deskew SRAM,
because the model puts the partition's core_clk insertion (294 to 419 ps at
SS) against an ideal top clock. They wait for the top's clock tree, which
must balance its own branches to the partitions' insertion.

.. image:: top_place_03.png
   :width: 600

The picture shows the partitions on the south edge, the deskew buffers above
them, the payload buffers beside the AXI4-Stream pins, and the top logic in
its region in the middle of the north band.

Not checked here: the top's clock tree, routing and power drop, and flat
timing across the hierarchy.

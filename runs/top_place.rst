.. ==========================================================================
.. top_place.rst
.. Run record: top floorplan and placement with the partition abstract
.. ==========================================================================

===========================================================
Run record: top floorplan and placement, partition abstract
===========================================================

The top was synthesized with the partitions as black boxes (commit 911da52:
9,412 cells, 1,957 flip-flops, 1,299.6 um2 without the SRAMs; commit d619db0:
9,392 cells, 1,959 flip-flops, 1,299.8 um2) and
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

The third run placed. A fourth, on the top RTL whose output FIFO registers
its space and reserve flags (commit d619db0), also had the channel rows that
straddle the partitions' top edge removed, after the floorplan check found a
buffer in one of them (``keep_outs: 1 cells in a macro halo or a channel``).
The table below gives both.

=================================  ====================  ====================
Figure                             top_place_03          top_place_04
=================================  ====================  ====================
core_clk WNS / TNS (ps)            -127.0 / -4,532.1     -65.6 / -923.1
rx_clkN WNS (ps)                   59.8 to 79.8          59.8 to 79.8
apb_clk WNS (ps)                   402.8                 402.8
Hold at FF, ideal clocks (ps)      -83.7                 -83.0
Cells (taps aside)                 9,814                 9,728
Area with macros (um2)             29,270.4              29,261.9
Region utilization, placed         58.8%                 58.7%
SLVT cells                         24                    8
=================================  ====================  ====================

.. code-block:: text

   placed_timing: wns_ps -65.6 tns_ps -923.1 hold_ps -83.0 cells 9728 area_um2 29261.9
   check_floorplan: PASS

In the third run the worst setup paths ran from the output FIFO's free-word
count through the merge's turn and pop logic into a deskew lane's read
pointer, 18 to 20 cells in one cycle (``u_payload/free_words[3]`` to
``u_deskew/u_lane3/rd_ptr[0]``, 926.4 ps against 799.3 ps required). With the
registered flags the worst paths start at the merge's turn register instead
and end in the read pointers of lanes 0 and 3 (``u_deskew/u_merge/turn[0]``
to ``u_deskew/u_lane3/rd_ptr_next[6]``, 13 cells, 862.6 ps against 797.0 ps).
About a third of that delay is the turn and pop nets, which reach all four
lanes across the 87 um region with slews up to 142 ps. The PHY outputs meet
their budget from the rx_clkN pin with the model's estimated insertion of 76
to 93 ps (``phy0_phase_req[0]``, 78.8 ps of slack).

In the fourth run, paths out of the partitions keep 1.6 ps
(``u_stream0/scan_out[7]`` to the top's port) to 21.5 ps
(``u_stream3/sts_lock`` to ``u_deskew/position[7]``) of slack, and paths into
them 449 to 457 ps (``cfg_*``). The first figures carry the partition's whole
estimated insertion (294 to 419 ps) against an ideal top clock, which the
top's tree will match; the 500 ps that the partition's SDC leaves outside its
core-side ports is otherwise ample.

The worst hold paths run from a partition's ``dec_data`` into a deskew SRAM,
for the same reason. They wait for the top's clock tree, which must balance
its own branches to the partitions' insertion.

.. image:: top_place_04.png
   :width: 600

The picture shows the partitions on the south edge, the deskew buffers above
them, the payload buffers beside the AXI4-Stream pins, and the top logic in
its region in the middle of the north band.

Not checked here: the top's clock tree, routing and power drop, and flat
timing across the hierarchy.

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

Merge read path
===============

In top_place_04 the merge's turn decision drove the lanes' read pointers and
buffer read enables in the same cycle. The binary turn selected one lane's
flags, the result was decoded back into four take and pop strobes, and those
nets reached all four lanes across the region before the pointer increment.

The turn is now one-hot. Each lane's read and pop request is formed from that
lane's own registered flags in two gates and leaves a register of the merge,
and the lane applies it in the next cycle, so the buffer is read at a
registered pointer with a registered enable. The lanes' flags describe the
read side after the current cycle's read, step and pop: the pointer is
compared as it is and as it will be after a move, and the move selects last.
A lane is therefore passed over for one cycle after a read, as before, and a
single stream still gets one word every two cycles. The close's skip requests
leave a register too, and skipping moves one item a cycle. The read pipeline
gains one stage, so every transfer leaves the merge one cycle later. The
output FIFO counts the merge's frame-end release a cycle late, as it already
did the allocation, and its flags add both back, so they are unchanged. Its
frame-end queue compares every entry with the read pointer at once, and each
deskew lane keeps its full flag in a register.

The testbench passes all twelve runs with the same transfers a cycle later.
The cut points of the backpressure run are unchanged, and the workload run
gives 20,748 Mb/s against 20,745 Mb/s before.

Six placements followed (top_place_05 to 10), each on the RTL of that step.
The table below compares the last with top_place_04.

=================================  ====================  ====================
Figure                             top_place_04          top_place_10
=================================  ====================  ====================
core_clk WNS / TNS (ps)            -65.6 / -923.1        -159.2 / -5,881.1
Worst merge or lane read path      -65.6, 13 cells       +47.5, 9 cells
Turn register to read request      13 cells to the lane  4 cells, +494.6 ps
Before legalization, repaired      +1.8                  -4.2 (scan_out[7])
HPWL added by legalization         24%                   28%
Hold at FF, ideal clocks (ps)      -83.0                 -83.6
Cells (taps aside)                 9,728                 10,042
Area with macros (um2)             29,261.9              29,288.4
Top logic region width             87.3 um               90.7 um
Region utilization, placed         58.7%                 58.4%
SLVT cells                         8                     8
=================================  ====================  ====================

No path now runs from the turn register to a read pointer or a buffer read
pin. The turn reaches the read request register in four cells, and that
register reaches the pointers in eight (+202.4 ps). The worst path of the
lanes' read side runs from a mark queue's head pointer to the
``last_before_mark`` flag (+47.5 ps).

.. code-block:: text

     6    7.1   97.8  123.5  123.5 v u_deskew/u_merge/turn[0]$_SDFFE_PN0P_/QN (SDFHx1_ASAP7_75t_R)
     5    4.6   79.5   55.9  179.4 ^ u_deskew/u_merge/_0784_/Y (INVx1_ASAP7_75t_L)
     2    2.8   53.6   79.3  258.7 ^ u_deskew/u_merge/_0786_/Y (AND4x1_ASAP7_75t_R)
     1    0.6   22.6   46.3  305.0 ^ u_deskew/u_merge/_0921_/Y (AND3x1_ASAP7_75t_R)
                22.6    0.0  305.0 ^ u_deskew/u_merge/read[0]$_SDFF_PN0_/D (SDFHx1_ASAP7_75t_R)
                             494.6   slack (MET)

In top_place_06 the worst path still crossed the merge, from a lane flag
through the frame end into the output FIFO's free-word adder (13 cells,
-155.6 ps), which the late release count removed. From top_place_07 on, the
worst paths are not the merge's. In top_place_10 they run from a partition's
``dec_valid`` into a lane's write pointer and mark queue. The top's own worst paths run from the CRC's byte index into its
register (-82.5 ps) and from the CRC's verdict into the output FIFO's
frame-end queue (-73.9 ps).

.. code-block:: text

   placed_timing: wns_ps -159.2 tns_ps -5881.1 hold_ps -83.6 cells 10042 area_um2 29288.4
     1    7.1  118.3  313.0  313.0 ^ u_stream0/dec_valid (bbrx_stream)
                84.1    3.8  940.4 ^ u_deskew/u_lane0/marks[3][5]$_DFFE_PP_/D (SDFHx1_ASAP7_75t_R)
                            -159.2   slack (VIOLATED)

The partition paths carry the partition's own clock insertion in its model
against an ideal top clock, which the top's tree is to match. All of them,
like the CRC and FIFO paths, meet before legalization: the last timing repair
of ``detail_place.tcl`` leaves -4.2 ps on ``scan_out[7]`` alone, and
``detailed_placement`` then moves cells by 2.6 um on average and adds 28% of
wire with no repair after it. The same paths move by up to 90 ps between
placements whose netlists differ only in the lanes and the output FIFO, so
top_place_07 to 10 give -95.3 to -183.0 ps. A trial outside the flow that repairs timing on the
legal placement of top_place_10 and legalizes it again (1% more wire) gives
-1.2 ps WNS and TNS, on ``u_deskew/u_merge/out_data[35]`` to
``u_crc/crc[27]``.

Two placements failed in legalization.

.. code-block:: text

   [ERROR DPL-0017] cannot place instance u_axis/g_entry\[0\].entry\[58\]$_DFF_P_.
   [INFO DPL-0035]  wire1929
   [ERROR DPL-0036] Detailed placement failed.

In top_place_05 the region had grown to 91.2 um. A grouped buffer
(``place1850``) lay 1.2 um outside it after global placement and found no
free site in reach, and the legalizer then gives the whole group to brick
placement, which failed. In top_place_08 ``repair_design`` put a repeater of
``u_stream0/scan_out[3]``, a 300 um net from partition 0 to the east edge,
over payload buffer 1 inside the fenced region. It has no grouped neighbour,
so ``region_members.tcl`` leaves it outside the group, and the nearest site
outside the fence is beyond the legalizer's 500 sites. Both are open in the
flow: a repair after legalization, and ungrouped cells moved out of the
fence before it.

Not checked here: the top's clock tree, routing, flat timing across the
hierarchy, coverage and mutants of the changed RTL.

The restructured merge of top_place_05 to 10 did not land: its placements
read -95.3 to -183.0 ps against -65.6 ps for the merge of commit d619db0,
and its bench and mutant runs were not repeated. The trial is kept as
``runs/top_merge_trial.patch`` (``git apply``). The finding that carries
over is the flow's: timing is repaired before legalization only, and
``detailed_placement`` then costs up to 90 ps at the top, so the next step is
a repair after legalization in ``detail_place.tcl``.

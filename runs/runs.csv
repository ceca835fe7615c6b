run,date,level,stage,wns_ps,tns_ps,hold_ps,overflow,drc,area_um2,cells,note
stream_synth_01,2026-12-20,stream,synth,,,,,,3076.9,22169,decoder at R = 4 from the RTL before commit 911da52; 3135 flip-flops
stream_gpl_01,2026-12-20,stream,gpl,-907.2,-9769.2,,,,,,Gray-pointer bound also caught scan_en into the synchronizers' SE pins
stream_place_00,2026-12-20,stream,place,-18.5,-53.6,-10.4,,,3437.3,22695,netlist of stream_synth_01; repair_timing without VT swap
stream_synth_02,2026-12-20,stream,synth,,,,,,3153.4,22968,decoder at R = 8 (commit 911da52); 3133 flip-flops and 173 clock gates
stream_place_01,2026-12-20,stream,place,-37.3,-303.5,-10.4,,,3513.2,23407,repair_timing without VT swap
stream_place_02,2026-12-20,stream,place,-2.9,-2.9,-10.4,,,3506.5,23349,VT swap opened to repair_timing; 89 SLVT cells
top_place_01,2026-12-20,top,place,,,,,,,,failed: DPL-0036 on repair buffers inside the top logic fence
top_place_02,2026-12-20,top,place,,,,,,,,failed: DPL-0017 where rows between SRAMs had been cut
top_place_03,2026-12-20,top,place,-127.0,-4532.1,-83.7,,,29270.4,9814,estimate (typical-only SRAM; partition model); area includes macros
top_place_04,2026-12-20,top,place,-65.6,-923.1,-83.0,,,29261.9,9728,estimate; top RTL with registered FIFO space flags; channel rows straddling the partition edge removed
stream_cts_01,2026-12-20,stream,cts,6.9,0.0,12.8,,,3773.6,25313,LVT trees with M5 clock wire; core_clk skew 46.7 ps and insertion 344 ps at SS; rx_clk 1.8 and 76; 1008 hold buffers
stream_grt_01,2026-12-20,stream,grt,-9.4,-9.6,10.1,0,,3778.1,25366,trial: layer adjustment 0.25 on M2 to M5; -74.3 ps before repair; 257127 um
stream_grt_02,2026-12-20,stream,grt,-296.4,-38661.7,3.1,0,,,,stopped in repair: adjustments 0.45/0.35/0.15/0.15 gave 6% more wire; figures before repair
stream_grt_03,2026-12-20,stream,grt,2.3,0.0,10.1,0,,3781.8,25415,adjustments 0.30/0.25/0.20/0.20; -101.5 ps before repair; 738 SLVT cells (2.9%)
stream_route_01,2026-12-20,stream,route,,,,0,7,,,stopped at iteration 16: seven M5 spacing markers between signal pins and supply straps carried to the die edge
top_place_05,2026-12-20,top,place,,,,,,,,failed: DPL-0017 on u_axis/g_entry[0].entry[58] when the fenced group fell back to brick placement; first merge restructure; region 91.2 um wide
top_place_06,2026-12-20,top,place,-155.6,-1537.5,-82.1,,,29273.6,9909,estimate; merge with one-hot turn and registered read and pop; worst path lane flag to FIFO release into the free-word adder
top_place_07,2026-12-20,top,place,-183.0,-3900.1,-83.9,,,29281.7,9982,estimate; FIFO release counted a cycle late; lane flags selected by the move last; worst path u_stream0/dec_valid into a lane mark queue
top_place_08,2026-12-20,top,place,,,,,,,,failed: DPL-0036 on repeater wire1929 of u_stream0/scan_out[3] placed over payload buffer 1 inside the fence
top_place_09,2026-12-20,top,place,-95.3,-2121.5,-81.6,,,29277.8,9927,estimate; FIFO end queue compares every entry; worst path u_stream3/dec_valid into a lane mark queue
top_place_10,2026-12-20,top,place,-159.2,-5881.1,-83.6,,,29288.4,10042,estimate; lane full flag registered; merge paths 47.5 ps or more; worst path u_stream0/dec_valid into a lane mark queue
stream_route_02,2026-12-20,stream,route,-48.1,-3298.6,4.6,0,0,3781.8,25415,straps end at the core edge; converged at iteration 39 in 70 min; extracted timing of the final stage
stream_signoff_01,2026-12-20,stream,signoff,-48.1,-3299.0,5.0,0,0,3781.8,25415,FAIL slack (func SS) and electrical (2 slews; no buffer on core_rst_n rx_rst_n scan_in[0]); gatesim fails on both netlists (bench); IR 0.23%
stream_eco_01,2026-12-20,stream,eco,5.2,0.0,6.5,,,,,failed: sizing and buffers on route_02 made the router redo the design; stopped by DRT-1231 (pin without access) after 38 min
stream_eco_02,2026-12-20,stream,eco,10.6,0.0,3.3,,0,,,trial on route_02: 316 logic cells to a faster Vt and no new route; sign-off slack passes; port buffers still missing
stream_grt_04,2026-12-20,stream,grt,45.7,0.0,10.0,0,,3785.9,25451,port buffers on core_rst_n rx_rst_n scan_in[0]; setup margin 45 ps and slew margin 10%; SDFH sizes open; 2407 SLVT cells (9.5%)
top_repair_01,2026-12-20,top,repair,1.6,0.0,-83.0,,,,9730,estimate; placed partition view; repair on the legal placement (-65.6 ps before); 12 cells resized and 2 buffers
top_cts_01,2026-12-20,top,cts,,,,,,,,failed: SRAM clock pins on register leaf nets came 90 to 200 ps late; hold repair stopped at RSZ-0060 after 2908 buffers
top_cts_02,2026-12-20,top,cts,,,,,,,,failed: DPL-0036 on ten phy2_sample hold buffers placed at the die edge below the PHY strip
top_cts_03,2026-12-20,top,cts,-117.2,-227.9,13.9,,,,,estimate; trunk and SRAM branches; core_rst_n bound then counted from a register's arrival; skew 89.9 ps and insertion 559.4 ps at SS
top_grt_01,2026-12-20,top,grt,-117.1,-235.3,11.9,0,,,,estimate; core_rst_n as in top_cts_03; 201280 um
top_route_01,2026-12-20,top,route,,,,0,,,,failed: DRT-0255 on 15 SRAM pin nets; SRAM origins off the M4 track grid
top_repair_02,2026-12-20,top,repair,5.4,0.0,-85.2,,,29262.9,9730,estimate; SRAMs snapped to the M4 track pitch; -103.9 ps before
top_cts_04,2026-12-20,top,cts,-15.5,-120.8,14.1,,,29365.2,10539,estimate; placed partition view; phyN_phase_req worst; skew 89.9 ps and insertion 558.2 ps at SS
top_grt_02,2026-12-20,top,grt,-16.8,-117.5,12.4,0,,29373.5,10574,estimate; placed partition view; eight phyN_phase_req outputs fail; 199280 um
top_route_02,2026-12-20,top,route,,,,0,2586,,,stopped after iteration 3 to make room for the run on the routed partition; every SRAM pin reached
top_repair_03,2026-12-20,top,repair,1.0,0.0,-36.8,,,29260.4,9721,estimate; routed partition views; -85.0 ps before
top_cts_05,2026-12-20,top,cts,2.9,0.0,14.3,,,29343.9,10308,estimate; routed partition views; 7 delay buffers; skew 59.4 ps and insertion 455.3 ps at SS; 139 hold buffers
top_grt_03,2026-12-20,top,grt,30.1,0.0,13.2,0,,29354.9,10366,estimate; setup margin 30 ps; -115.0 ps before repair; skew 70.6 ps and insertion 472.6 ps at SS; 200191 um
top_route_03,2026-12-20,top,route,,,,0,186,,,still running when recorded: 186 markers after iteration 15; from iteration 10 all in the channel between the lane 1 SRAM and payload buffer 0
stream_grt_05,2026-12-20,stream,grt,45.7,0.0,10.0,0,,3816.8,25451,rebuild of this pass from synthesis; same as stream_grt_04
stream_route_03,2026-12-20,stream,route,-3.7,-4.5,9.1,0,0,3816.8,25451,converged in 1 h 34 min on 8 threads (shared machine); extracted timing; 217268 um
stream_signoff_02,2026-12-20,stream,signoff,1.3,0.0,9.1,0,0,3785.9,25451,FAIL: 3 opens made by the ECO's incremental global route; 6 slew pins; gatesim 24 of 24; IR 0.23%
stream_eco_03,2026-12-20,stream,eco,,,,,,,,failed: BUFx10 for an SLVT slew driver with 7 nets routed again; the router started over the partition (840 and 956 markers); stopped
stream_signoff_03,2026-12-20,stream,signoff,1.7,0.0,9.1,0,0,3785.9,25451,FAIL then OPEN: electrical only (4 slew pins of one net, up to 3.4 ps over); 25 checks pass; 2 Vt swaps applied apart; IR 0.23%; 5.68 mW
top_route_03,2026-12-20,top,route,,,,0,186,,,stopped: the router's process ended with its session at iteration 15 (186 markers); every marker in the channel between the lane 1 SRAM's pin edge and payload buffer 0; no database written
stream_grt_06,2026-12-20,stream,grt,45.4,0.0,10.0,0,,3819.0,25454,rebuild with a 20% slew margin and a last hold repair (hold read 3.9 ps before it); no slew violator left
top_repair_04,2026-12-20,top,repair,27.7,0.0,-35.9,,,29381.0,9705,estimate; run 4: lane 1 and 2 SRAMs at their partitions' outer ends; blockages over the payload SRAMs for the placer; legalization with the fence lifted (delta HPWL 2%); +27.7 ps after legalization; 4 threads
top_cts_06,2026-12-20,top,cts,4.4,0.0,13.7,,,29469.0,10329,estimate; run 4; skew 59.4 ps and insertion 457.3 ps at SS; 154 hold buffers
top_grt_04,2026-12-20,top,grt,31.4,0.0,12.0,0,,29470.0,10337,estimate; run 4; -28.2 ps before repair; 164746 um (200191 in run 3)
top_route_04,2026-12-20,top,route,,,,0,0,29470.0,10337,run 4: converged after iteration 4 (4421 743 602 18 0 markers) in 29 min on 4 threads; 142155 um; 126129 vias
top_final_04,2026-12-20,top,final,32.0,0.0,11.1,0,0,,,run 4: extracted by the flow (partition views of the previous build); core_clk skew 61.6 ps and insertion 449.8 ps at SS
top_signoff_run4,2026-12-20,top,signoff,32.0,0.0,11.1,0,0,1572.2,,FAIL: run 4 with the previous partition build's views and GDS; 22 checks pass (slack DRC LVS routing gatesim bench coverage mutants power); IR 8.73%; 5 slew pins (381.3 ps); crossings structure equiv rtl entries missing from the configuration; 86.3 mW
stream_signoff_04,2026-12-20,stream,signoff,1.1,0.0,7.9,0,0,3788.4,,FAIL only on the pending row that nothing fails under any more: 26 checks pass; no slew pin over the limit; 5.68 mW; run without --record
stream_route_04,2026-12-20,stream,route,,,,0,0,3819.0,25454,rebuild with the 20% slew margin; converged; 217243 um
stream_signoff_05,2026-12-20,stream,signoff,1.1,0.0,7.9,0,0,3788.4,25454,PASS (signoff run --record): 26 checks pass; setup +1.1 ps SS; hold +7.9 ps FF; IR 0.23%; 5.68 mW; mutants 90% and 90%
top_grt_05,2026-12-20,top,grt,34.0,0.0,11.5,0,,29497.0,,run 5: routed partition views of this build; port buffers at their ports; grid of M5/M6 at 5.184 um; 162991 um; skew 70.8 ps and insertion 466.4 ps at SS; 8 threads
top_route_05,2026-12-20,top,route,,,,0,0,29497.0,,run 5: converged after iteration 6 (5287 985 752 50 1 1 0) on 8 threads
top_signoff_05,2026-12-20,top,signoff,15.8,0.0,11.8,0,0,1598.7,,FAIL on ir only (signoff run --record): 28 checks pass; IR 1.71% VDD and 1.97% VSS against 1.5% from bumps 41.472 um apart; 86.3 mW; DRC 0 judged; electrical clean
own_flat_05,2026-12-20,hier,flat,-27.7,-49.9,7.9,,,,,make flat-timing on run 5: func SS fails on 2 endpoints (scan_in[10] to a partition SI pin -27.7 ps; a decoder path in u_stream0 -22.2 ps); func FF hold +7.9 ps; shift passes
own_clock_05,2026-12-20,hier,clock,,,,,,,,make clock-hierarchy on run 5: core_clk skew 103.4 ps (limit 100) and insertion 475.3 ps at SS; 81.7 and 292.2 ps at FF; rx_clk 3.1 and 69.1 ps
top_cts_07,2026-12-20,top,cts,6.9,0.0,13.3,,,,,run 6: SRAM clock lead 20 ps; 322 hold buffers
top_grt_06,2026-12-20,top,grt,30.9,0.0,11.3,0,,,,run 6: denser grid (M5 2.592 um; M6 and M7 5.184 um); skew 64.1 ps and insertion 472.5 ps at SS
top_route_06,2026-12-20,top,route,,,,0,0,,,run 6: converged after iteration 9 (... 866 766 38 4 1 1 0) on 8 threads; 132426 um
top_signoff_06,2026-12-20,top,signoff,12.6,0.0,12.2,0,0,1615.6,10715,FAIL on electrical only (run stopped after IR passed and the files changed under it): one pin place1938/A 322.1 ps against 320 ps at SS; IR passed
top_eco_06,2026-12-20,top,eco,12.6,0.0,12.2,,,,,run 6: driver place1939 BUFx6f RVT to LVT of the same size; every wire kept
top_signoff_06e,2026-12-20,top,signoff,12.0,0.0,12.2,0,0,1615.6,10715,PASS (signoff run --record): 29 checks; IR 1.46% (10.2 mV) from the bumps; 86.4 mW; DRC 0 judged (120180 stock markers); mutants 93.3% and 95%; worst setup u_stream1 to scan_out[15]
own_clock_06,2026-12-20,hier,clock,,,,,,,,make clock-hierarchy on run 6: core_clk skew 77.6 ps and insertion 476.6 ps at SS (68.0 and 292.0 at FF); rx_clk 3.1 and 69.1 ps; PASS
own_flat_06,2026-12-20,hier,flat,-50.9,-108.6,7.9,,,,,make flat-timing on run 6: func SS fails on 4 endpoints, each a scan_in port into a partition's scan input (worst scan_in[6] -50.9 ps); decoder paths pass; func FF hold +7.9 ps; shift passes (+171.4 ps)
make_signoff_01,2026-12-21,both,signoff,,,,,,,,make signoff as a whole on the builds of commit 009a435: SIGNOFF PASS at both levels (27 and 30 checks with the record check); every own check passes but flat_timing (func SS -50.9 ps on 4 scan_in paths)
top_cts_08,2026-12-21,top,cts,6.9,0.0,13.3,,,,,rerun of top_cts_07 on run 6's 4_repair.odb with the tree's own arrival query (commit a0822de): 5_cts.odb byte-identical; 10 delay buffers; skew 58.8 ps and insertion 459.1 ps at SS
stream_eco_04,2026-12-21,stream,eco,1.1,0.0,7.9,,,,,rerun on the signed-off partition's routed database with eco_apply.tcl (commit 734dc9c): the same 3 swaps; 6_eco.odb byte-identical
top_eco_07,2026-12-21,top,eco,12.6,0.0,12.2,,,,,rerun of top_eco_06 with eco_apply.tcl (commit 734dc9c): the same swap; 6_eco.odb byte-identical
own_gray_06,2026-12-21,stream,gray,,,,,,,,make gray-skew-final on run 6: partition alone 35.8 ps skew and 211.8 ps delay at SS; the four copies in the top identical at 31.1 and 210.5 ps; PASS
handoff_06,2026-12-21,both,handoff,,,,,,,,make handoff and make check-views on the builds of commit 009a435: the top's model from both netlists with OCV put back; SDC pairs within 0.8 ps and port groups within 5.0 ps of flat timing; PASS
top_route_07,2026-12-21,top,route,10.2,0.0,10.1,0,0,,,development top of commit e879ca2 on run 6's partition with the views' 50 ps input bound: 89 scan repeaters and 43 pin buffers; flat timing passes (func SS +1.1 ps); no data input over its bound
stream_signoff_06a,2026-12-21,stream,signoff,1.9,0.0,6.4,,0,3802.2,25562,clean run (fresh clone of eb956c4 moved to 5366693): SIGNOFF PASS with 26 checks and its release run with 27; lock not applicable (no locked source beside the clone)
stream_signoff_06,2026-12-21,stream,signoff,1.9,0.0,6.4,,0,3802.2,25562,the same partition at commit 778c45b with the lock and the extra bench: SIGNOFF PASS (27 checks) and release run PASS (28); IR 0.21%; 5.76 mW; mutants 93.3% / 95%
top_signoff_08,2026-12-21,top,signoff,,,,,0,,,clean run's first top (commit 9c61638): sign-off stopped after electrical failed one slew pin (place2325/A 328 ps after the ECO's SLVT swap; 353 ps before) at the end of a 203 um net
top_route_09,2026-12-21,top,final,10.2,0.0,10.6,0,0,1635.5,10817,clean run's top from global route on (commit 03f54ff): 134 buffers on 101 nets over 120 um; no slew pin over at the ECO
own_clean_09,2026-12-21,both,own,1.9,0.0,6.4,,,,,own checks on the clean run: all pass but view_timing; flat timing func SS +1.9 / FF +6.4 / shift SS +139.7 / FF +6.4 ps; core_clk skew 74.7 ps and insertion 477.0 ps
top_signoff_09,2026-12-21,top,signoff,8.8,0.0,10.6,,0,1635.5,10817,clean run's top (checkout 129bbf6): SIGNOFF PASS with 29 checks and its release run (d0716d9) with 30; IR 1.46%; 86.6 mW; mutants 93.3% / 95%; an earlier pair of runs clashed with a partition run and was run again
handoff_09,2026-12-21,both,handoff,,,,,,,,make handoff and make check-views on the clean run's builds (d0716d9): PASS; SDC within 0.4 ps of the mode SDC; the top's SS model within 5.4 ps of flat timing on 12 port groups
views_10,2026-12-21,both,views,,,,,,,,partition views rewritten at commit dbcb6cb on stream_signoff_06's database and timed on top run 9: view_timing passes in all four sessions (widest 13.4 ps SS and 5.2 ps FF; was up to 249 ps); signoff --only timing on run 9 +22.9 / +11.8 ps; a 1.0 derate on the view cell failed the sdc check and was dropped
top_route_10a,2026-12-21,top,final,11.1,0.0,0.5,0,0,1653.1,,development top at dbcb6cb on the first clean run's partition: sign-off passed all but levels and record (no partition run); flat timing func FF -1.1 ps on partition dec_data into the SRAMs (global route hold margin 10 ps)
top_route_10,2026-12-21,top,final,10.0,0.0,4.7,0,,,,run 10 again from global route with a 20 ps hold margin (commit 13ccec9): 343 hold buffers; signoff --only timing +10.0 / +4.7 ps; flat timing func FF +3.2 ps, shift SS +87.6 ps; view_timing widest 12.1 ps SS and 6.2 ps FF
stream_route_07,2026-12-21,stream,final,1.9,0.0,6.4,0,0,3802.2,25562,clean run of release 1.1 (fresh clone of c602ccf on a newly laid machine): partition rebuilt at eight threads in 3 h 17 min with every recorded figure equal to stream_signoff_06; the ECO swapped one buffer to SLVT
stream_signoff_07,2026-12-21,stream,signoff,1.9,0.0,6.4,,0,3802.2,25562,clean run of release 1.1 (c602ccf): SIGNOFF PASS with 27 checks (lock and goals among them) and its release run with 28; IR 0.21%; 5.76 mW; mutants 93.3% / 95%
top_route_10c,2026-12-21,top,final,10.0,0.0,4.7,0,0,1676.8,11263,clean run of release 1.1 (c602ccf): run 10 built from synthesis on stream_route_07; stages to global route started by hand beside the partition's sign-off; no ECO swap
top_signoff_10,2026-12-21,top,signoff,10.0,0.0,4.7,,0,1676.8,11263,clean run of release 1.1 (c602ccf): SIGNOFF PASS with 29 checks (lock levels and goals among them); IR 1.46%; 86.7 mW; mutants 93.3% / 95%; setup scan_in[10] into u_stream1; hold u_stream2 dec_data[63] into the lane-2 SRAM
own_clean_10,2026-12-21,both,own,1.9,0.0,3.2,,,,,own checks on the clean run of release 1.1: all pass; flat timing func SS +1.9 / FF +3.2 / shift SS +87.6 / FF +3.2 ps; view_timing widest 12.1 ps SS and 6.2 ps FF; core_clk skew 63.6 ps and insertion 487.6 ps
handoff_10,2026-12-21,both,handoff,,,,,,,,make handoff and make check-views on the clean run of release 1.1 (c602ccf): PASS; SDC within 0.4 ps of the mode SDC; the top's SS model within 5.3 ps of flat timing on 12 port groups
stream_route_08,2026-12-22,stream,eco,0.1,0.0,7.4,0,0,,,partition rebuilt from the changed RTL (clone of bdc9175) at eight threads: detailed route 1 h 44 min with no violation after 61 iterations; the Vt-swap stage took setup from -9.0 to +0.1 ps with two SLVT swaps; flow figures before extraction by the sign-off command
stream_signoff_08a,2026-12-22,stream,signoff,,,7.4,,,,,sign-off run on stream_route_08 stopped after its routing check: electrical fails (slew 0.33 ns at four loads of one decoder net against 0.32 ns); slack passes 30 of 30; not recorded
stream_buffer_08b,2026-12-22,stream,eco,,,,,,,,buffer stage with only the split nets routed again: detailed route stopped in its 1st iteration with DRT-1231 on u_phy_capture/sample_q[0] SI
stream_buffer_08c,2026-12-22,stream,eco,,,,,,,,buffer stage with that pin's net routed again too: stopped in the 2nd iteration with DRT-1231 on u_out_packer/dec_data[21] D
top_route_11,2026-12-22,top,final,7.2,0.0,14.8,0,0,1661.3,11125,top from the changed RTL on stream_route_08's views without the Vt-swap ECO: sign-off checks other than bench coverage mutants rtl levels goals faults and record pass (23 of 23); IR 1.46%; DRC 0 judged
stream_buffer_08d,2026-12-22,stream,eco,35.1,,,0,0,,,buffer stage routing every net again from its global route: detailed route 1 h 33 min with no violation after 28 iterations and no slew miss on estimates; the final stage's placement check failed on the buffer left off the site grid (its name pattern missed insert_buffer's hierarchical name)
stream_buffer_08e,2026-12-23,stream,final,-2.5,-3.2,6.3,0,0,,,buffer stage at commit fd3e746 run to its end (every net routed again from its global route: 1 h 22 min with no violation); final stage's extracted timing missed setup at two decoder endpoints (-2.5 and -0.7 ps at SS)
stream_swap_08f,2026-12-23,stream,eco,2.4,0.0,6.3,0,0,,,second Vt-swap round (stage 6_swap) on stream_buffer_08e's extracted database: two cells to SLVT; flow figures before extraction by the sign-off command
stream_signoff_08,2026-12-23,stream,signoff,2.4,0.0,6.3,,0,3802.0,,partition sign-off run with --record on the build of stream_swap_08f (clone of 933ad32; -j 6 beside the top's build): SIGNOFF PASS with 27 checks; IR 0.25%; 5.74 mW; mutants 93.3% / 95% (survivors 19 31 97); lines 99.2% branches 98.9%; 0 judged DRC markers (12754 stock)
top_signoff_12,2026-12-23,top,signoff,15.5,0.0,10.9,0,0,1665.5,,top rebuilt from floorplan on stream_signoff_08's views (clone of 933ad32; make top-gds at eight threads 00:25 to 01:32; detailed route with no violation) and signed off with --record: SIGNOFF PASS with 29 checks (levels and goals among them); shift +195.2 ps SS; IR 1.46%; 86.64 mW; mutants 93.3% / 95% (survivors 13 27 101); 0 judged DRC markers (122696 stock)

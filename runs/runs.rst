Runs
====

One row a run that decided something. Timing is at the slow corner with 5% OCV and 3% setup uncertainty, in the
functional mode (``bist`` is the same): ideal clocks and placement parasitics up to r04, and from r05 on at the last
stage reached, with propagated clocks once the tree exists. Hold is at the slow corner. Overflow and DRC come with
routing.

.. list-table::
   :header-rows: 1
   :widths: 6 10 14 10 10 8 8 8 14 12

   * - run
     - commit
     - stage reached
     - WNS (ps)
     - TNS (ns)
     - hold (ps)
     - overflow
     - DRC
     - cells (synthesis / placed instances)
     - core area, utilization
   * - r01
     - 852c7cb
     - trial synthesis
     - 
     - 
     - 
     - 
     - 
     - 81,775 to 85,868 by ``H_SEARCH``
     - 
   * - r02
     - 852c7cb
     - placed
     - -137.4
     - -25.7
     - 28.0
     - 
     - 
     - 89,900 / not recorded
     - 340 x 170 um
   * - r03
     - 3551a7c
     - placed
     - -83.6
     - -10.7
     - 22.7
     - 
     - 
     - 86,553 / 102,736
     - 340 x 170 um, 52%
   * - r04
     - de345ee
     - placed, scan stitched
     - -43.3 logic, -4512 scan ports
     - -83.7
     - 13.6
     - 
     - 
     - 86,132 / 102,315
     - 340 x 170 um, 52%

   * - r05
     - a87fefd
     - clock tree, stopped in repair
     - -644.8 before repair
     -
     -
     -
     -
     - 87,856 / 97,262
     - 340 x 170 um, 52.4%
   * - r06
     - 5f51042 (files)
     - clock tree, stopped in hold repair
     - -447.9 placed (scan links)
     - -1.16
     - 37.6
     -
     -
     - 87,856 / 97,702
     - 334.8 x 167.4 um, 54.5%
   * - r07
     - ea94ee9
     - detailed route, stopped in its second pass
     - +4.1 (global route, sign-off SDC)
     - 0
     - -45.2
     - 0
     - 27,675 after the first pass
     - 87,856 / 105,525 after the tree
     - 336.6 x 168.3 um, 53.9% placed
   * - r08
     - eb12356 (route), 1c9a00c (GDS, sign-off), a05d636 (power and IR again)
     - GDS and a whole sign-off run, the router's first pass alone
     - -6.1 (sign-off, slow corner)
     - -0.007
     - -44.5 slow, -35.0 fast (sign-off)
     - 0
     - 27,675 router markers after the first pass
     - 87,856 / 105,525 after the tree
     - 336.6 x 168.3 um, 53.9% placed

   * - r09
     - 224b054 to 5a62f90 (stages), 8a83f33 (SDC, no path changed); rebuilt at 7b99c13
     - the router's first pass with fill, and a whole sign-off run on it (stage ``first``)
     - -29.9 (sign-off, slow corner, the ``pix_rst_n`` bound to ``m_axis_tvalid``); +8.4 at global routing
     - -0.030
     - +1.1 (sign-off, fast corner), met in every mode
     - 0
     - 19,140 router markers after the first pass; 10,793 by sign-off's routing check, 265 DRC, 1,439 LVS shorts
     - 89,606 / 102,772 after global routing
     - 336.6 x 168.3 um, 54.3% placed

   * - r10
     - branch ``next`` on 7b99c13 (``r10_flow_time_trials.rst``)
     - trials: synthesis with ABC's area script; global placement without ABC's buffers, stopped in the tree stage;
       the tree stage with one estimate a step, through global routing (r10b)
     - r10b: +8.4 (global route, flow SDC)
     - 0
     - r10b: +10.0 in every mode after the mode passes
     - 0
     - 
     - 119,860 synthesized with the area script; r10b 102,719 after global routing
     - r10: 54% placed

   * - r11
     - 04b6287 (router), 03d7dfb (fill, sign-off); r11b: c55e303 and ad27ba7 (tree, global routing)
     - r09's global route routed pass by pass to the end of the router's second pass, with fill, and a whole
       sign-off run on it (stage ``r11``); r11b: the new tree stage and global routing on r09's placement
     - -29.1 (sign-off, slow corner, the ``pix_rst_n`` bound); r11b: +10.0 at global routing
     - -0.029
     - -0.9 (sign-off, fast corner, shift and capture, two TAP inputs)
     - 0
     - 4,816 router markers after the second pass; 3,800 by sign-off's routing check, 139 DRC, 1,137 LVS shorts
     - 89,606 / 102,772 after global routing; r11b: 4,892 hold cells against 7,481
     - 336.6 x 168.3 um, 54.3% placed

   * - r12
     - ad27ba7 (tree, global routing, r11b), 206241c (router, fill, sign-off), c02e24f (ECO); r12b: 206241c
     - r11b's global route routed pass by pass to the end of the router's second pass, with fill, a whole sign-off
       run on it (stage ``r12``), and a routing-free ECO (one clock buffer to SLVT, stage ``r12_swap``) with
       sign-off's timing checks on it; r12b: global placement without timing-driven iterations, to the tree stage
     - +9.5 (sign-off, slow corner, func and bist); r12b: -137.5 after the tree's repair
     - 0
     - -0.14 (r12, fast corner, one scan input); +0.04 after the ECO
     - 0
     - 4,995 router markers after the second pass; 4,023 by sign-off's routing check, 110 DRC, 1,208 LVS shorts
     - 89,606 / 100,300 placed with the tree and repair cells (4,892 hold cells)
     - 336.6 x 168.3 um, 54.3% placed

   * - r13
     - f54011d, 6537158 (``r13_router_continuation.rst``)
     - r12's routed database continued by the router: attempt 1 stopped on DRT-1231 in its INCR pass; attempt 2
       (marker nets unwired) ended the INCR pass, then lost in entry 2 with the machine
     -
     -
     -
     -
     - 12,196 router markers after the INCR pass, against r12's 4,995
     -
     -

   * - r14
     - 6537158
     - the flow from an empty build folder on a new machine, to global routing with the mode passes
     - +10.0 (global route, flow SDC); +5.9 func, +5.7 bist in the mode sessions
     - 0
     - +10.0 in every mode after the mode passes (shift +10.2)
     -
     -
     - 89,606 / 100,253 after global routing, as r11b
     - 336.6 x 168.3 um

   * - r15
     - 0bf85e5 (``r15_whole_build.rst``)
     - ``make signoff`` whole from an empty build folder: the router to its schedule's end, fill, sign-off
     - +10.1 (sign-off, slow corner)
     - 0
     - -0.028 (sign-off, fast corner, shift and capture, the scan input of ``lb_rdata[459]``); +0.13 after the
       routing-free ECO (stage ``r15_swap``, commit 2ad2904: SIGNOFF OPEN, 27 passed, routing open)
     - 0
     - 1 router marker after 63 passes (M4 spacing between the stacked map SRAMs), the same one by sign-off's
       routing check; DRC and LVS clean
     - 89,606 / 100,253 after global routing
     - 336.6 x 168.3 um

   * - r16, r17
     - 843c56b, 7f0f1de (``r16_r17_map_halo.rst``)
     - r16 stopped in the tree stage (ODB-0372); r17 routed, sign-off on ``r17_swap`` in the next session: SIGNOFF
       FAIL, 26 passed, clocks failed on two clock pins at 62.3 ps at the typical corner (``r18_signoff.rst``)
     - +5.5 (slow corner)
     - 0
     - -0.63 before the swap, +0.21 after (fast corner)
     - 0
     - no router marker in five passes; routing, DRC and LVS pass in sign-off
     - 89,606 / 99,998 after global routing
     - 336.6 x 168.3 um

   * - r18
     - 72b0520 to fill, 5983c0a for the hold ECO and sign-off (``r18_signoff.rst``)
     - ``make signoff`` from an empty build folder to fill, then ``make signoff`` with the hold ECO stage: SIGNOFF
       PASS, 28 passed
     - +11.6 (sign-off, slow corner)
     - 0
     - -2.06 before the hold ECO; +0.59 after (sign-off, fast corner, shift and capture)
     - 0
     - no router marker in four passes; routing, DRC and LVS pass in sign-off
     - 89,606 / 99,981 in global routing's last report
     - 336.6 x 168.3 um

   * - r19
     - 9f86bd6 (``r19_rebuild.rst``)
     - one ``make signoff`` from an empty build folder: SIGNOFF PASS, 28 passed, our eleven steps passed; the final
       DEF and netlist are r18's, byte for byte
     - +11.6 (sign-off, slow corner)
     - 0
     - -2.06 before the hold ECO; +0.59 after (sign-off, fast corner, shift and capture)
     - 0
     - no router marker in four passes; routing, DRC and LVS pass in sign-off
     - 89,606 / 99,981 in global routing's last report
     - 336.6 x 168.3 um
   * - r20
     - 59ce681 (``r20_r25_clock_tree.rst``)
     - global routing from an empty build folder, r19's flow, read by ``scripts/clock_reading.tcl``
     - +10.4
     - 0
     - 10.0
     - 0
     - 
     - 89,606 / 99,981
     - 336.6 x 168.3 um
   * - r21
     - work tree of 59ce681
     - tree trials on r20's placement, tree stage up to the scan reorder: the fanout limit of 8, ``ICGx5`` drivers
       and no dummy loads chosen
     - 
     - 
     - 
     - 
     - 
     - 
     - 
   * - r22 to r25
     - work trees of 59ce681 with main's ``flow/cts.tcl`` as it grew (r24 is main's)
     - global routing on r20's placement with the new tree (r25: tree stage only); clock group 13.1 mW against 32.3,
       hold buffers 2,422 against 4,507 (r23), spread 98.7 ps against 89.2 (tree stage)
     - +10.0 (r24)
     - 0
     - 10.0
     - 0
     - 
     - 89,606 / 94,132 (r24)
     - 336.6 x 168.3 um
   * - r26
     - 6065043 (``r26_r27_bist_status.rst``)
     - whole from an empty build folder with the BIST status mend and main's tree; routed with no marker; sign-off
       FAIL on 290 nets named after instances
     - +0.37
     - 0
     - 21.6
     - 0
     - 0
     - 89,236 / 93,710
     - 336.6 x 168.3 um
   * - r26b
     - 0fb4d60, 87fc042 (netlist simulations)
     - r26's build folder, the final stage (hold ECO, net renames) and sign-off again: SIGNOFF PASS, 28 passed
     - +0.37
     - 0
     - 21.6
     - 0
     - 0
     - 89,236 / 93,710
     - 336.6 x 168.3 um
   * - r27
     - 0fb4d60, moved to 314c4ee before sign-off
     - whole from an empty build folder: SIGNOFF PASS, 28 passed, our twelve steps passed; the same final DEF and
       netlist as r26b
     - +0.37
     - 0
     - 21.6
     - 0
     - 0
     - 89,236 / 93,710
     - 336.6 x 168.3 um
   * - r28
     - 6e1a81a (TAP mend), setup swaps at 4a779ed (``r28_tap_update.rst``)
     - whole from an empty build folder to ``final`` (-5.30 ps), then 66 setup swaps (``final_swap``) and sign-off:
       SIGNOFF PASS, 28 passed, at 7e237b9 (73 swaps; the runs at 4a779ed and a54b178 failed slack)
     - +12.45
     - 0
     - 23.1
     - 0
     - 0
     - 89,611 / 94,647
     - 336.6 x 168.3 um

Stage times
-----------

Wall time and peak memory of each stage, from ``/usr/bin/time`` in ``build/flow/logs/*.time``. Global placement ran
8 threads, detailed routing 14 (r08) and 12 (r09); the rest are mostly single-threaded repair. r08 took its stages up
to global routing from r07, whose times these are.

======================  ================================  ==============================  ==============================
stage                   r07/r08                           r09                             r09 rebuilt (7b99c13)
======================  ================================  ==============================  ==============================
synthesis               520 s, 0.6 GB                     399 s, 0.6 GB                   424 s, 0.6 GB
floorplan, power grid   26 s                              24 s                            33 s
global placement        1,147 s, 1.2 GB                   1,296 s, 1.1 GB                 1,428 s, 1.2 GB
scan stitching          6 s                               3 s                             4 s
placement               244 s, 2.6 GB                     196 s, 2.6 GB                   244 s, 2.6 GB
clock trees             3,918 s, 3.6 GB                   3,061 s, 3.6 GB, and 551 s      3,222 s, 3.6 GB, and 633 s
                                                          for the mode passes             for the mode passes
global routing          2,452 s, 5.0 GB                   1,585 s, 4.9 GB, and 876 s      1,838 s, 4.9 GB, and 1,009 s
                                                          for the mode passes             for the mode passes
detailed routing,       4,210 s, 41.7 GB (with fill)      4,840 s, 40.4 GB (a first       4,777 s, 40.4 GB
first pass                                                start was killed at 90%)
fill on the first pass                                                                    335 s, 3.2 GB
router pass by pass                                                                       r11: set-up 471 s, pass 0
                                                                                          4,275 s, pass 1 7,374 s;
                                                                                          12,125 s and 41.6 GB in all;
                                                                                          r12: set-up 414 s, pass 0
                                                                                          4,071 s, pass 1 6,059 s;
                                                                                          10,549 s and 41.2 GB in all
rest of the router                                        1,868 s, 40.3 GB (stopped on
                                                          DRT-1231); 4,641 s, 40.5 GB
                                                          for another whole pass, then
                                                          stopped
======================  ================================  ==============================  ==============================

The rebuild of r09 ran from an empty build folder on a new machine at commit 7b99c13 (the flow of 5bee1fd with the
second routing stage's changes, which it did not reach) and repeated r09's figures exactly: 89,606 cells, the tree's
repair from -134.0 ps, 8,755 hold endpoints, +8.4 ps after global routing and 19,140 markers after the router's first
pass. Up to 12:36 it shared the machine with run r10's trials, which slowed global placement and the tree stage; it
took 3 h 52 min from synthesis to the filled first pass.

RTL freeze: commit a87fefd. The RTL has not changed since; a change now needs a reason from a report, a review or a
failing test.

Run r14 rebuilt the flow of commit 6537158 from an empty build folder, after the machine had been replaced, up to
global routing with its mode passes (``make build/rmsc/global_route.odb``, 11:25 to 12:31 UTC) and repeated r11b's
figures exactly: 89,606 synthesized cells, +10.3 ps setup after the tree's repair, 100,253 cells and +10.0 ps after
global routing. The new machine ran each stage two to four times faster than r09's (synthesis 171 s against 424 s,
global placement 826 s against 1,428 s, the tree stage 689 s against 3,222 s, global routing 655 s against 1,838 s;
hold passes 47 to 146 s, peak 4.8 GB). The router did not run on it in this session.

Run r15 ran ``make signoff`` whole at commit 0bf85e5 from an empty build folder on the same machine, 17:31 to
20:27 UTC (2 h 55 min): synthesis 182 s, global placement 838 s, placement 108 s, the tree stage 688 s and 40 to 83 s
a hold pass, global routing 698 s and 92 to 156 s a hold pass (56 minutes to here, the same figures as r14), the router
4,870 s at 42.9 GB (set-up 138 s, pass 0 1,286 s, pass 1 2,052 s, pass 2 1,124 s, pass 3 109 s, then 59 passes of
seconds each), fill 156 s, GDS 15 s, netlist 4 s, and sign-off with our own checks beside it 38 minutes (its routing
check alone 8 minutes after the rest had ended).

Run r18 ran ``make signoff`` from an empty build folder at commit 72b0520, 00:30 UTC to the filled database at 02:59
(2 h 29 min): synthesis 212 s, global placement 959 s (beside a hold ECO trial and diagnostic sessions), placement
144 s, the tree stage 797 s and 49 to 94 s a hold pass, global routing 760 s and 102 to 161 s a hold pass, the router
4,990 s at 42.4 GB (set-up 155 s, pass 0 1,404 s, pass 1 2,139 s, pass 2 1,181 s, pass 3 100 s, no marker), fill
160 s and extraction 43 s. ``make signoff`` at commit 5983c0a in the same folder then ran the hold ECO (four sessions,
10.8 minutes), the GDS, the netlist and sign-off with our own checks, 03:24 to 04:14 UTC: SIGNOFF PASS, 28 passed,
and our eleven steps passed.

Run r19 ran ``make signoff`` once from an empty build folder at commit 9f86bd6, 05:43 to 08:57 UTC (3 h 14 min):
synthesis 209 s, global placement 1,002 s, placement 144 s, the tree stage 890 s and 51 to 85 s a hold pass, global
routing 786 s and 106 to 159 s a hold pass, the router 5,055 s at 40.6 GB (set-up 156 s, pass 0 1,508 s, pass 1
2,143 s, pass 2 1,135 s, pass 3 101 s, no marker), fill 169 s, extraction 42 s, the hold ECO 609 s, GDS and netlist
20 s, and sign-off with our own checks beside it 30 minutes: SIGNOFF PASS, 28 passed, and our eleven steps passed.

Run r26 ran ``make signoff`` from an empty build folder at commit 6065043, 04:54 to 07:16 UTC (2 h 22 min):
synthesis 202 s, global placement 923 s, placement 138 s, the tree stage 958 s and 45 to 93 s a hold pass, global
routing 760 s and 110 to 171 s a hold pass, the router 2,163 s at 41.7 GB (set-up 168 s, pass 0 753 s, pass 1 910 s,
pass 2 301 s, pass 3 16 s, no marker), fill 195 s, extraction 43 s, the hold ECO 526 s, and sign-off with our own
checks about 24 minutes (SIGNOFF FAIL, 20 passed). Run r26b, the final stage and sign-off again in that folder at
0fb4d60, took 48 minutes: SIGNOFF PASS, 28 passed.

Run r27 ran ``make signoff`` once from an empty build folder at commit 0fb4d60 (moved to 314c4ee, whose changes touch
no stage input, before its sign-off), 06:56 to 09:18 UTC (2 h 22 min): synthesis 165 s, global placement 846 s,
placement 122 s, the tree stage 902 s and 45 to 90 s a hold pass, global routing 748 s and 91 to 152 s a hold pass,
the router 1,945 s at 40.2 GB (set-up 131 s, pass 0 664 s, pass 1 866 s, pass 2 258 s, pass 3 14 s, no marker), fill
167 s, extraction 38 s, the hold ECO 452 s, the net renames 9 s, GDS and netlist 20 s, and sign-off with our own
checks about 27 minutes beside a CI run: SIGNOFF PASS, 28 passed, and our twelve steps passed.

Run r28 ran ``make final`` once from an empty build folder at commit 6e1a81a, 11:03 to 13:08 UTC (2 h 05 min):
synthesis 204 s, global placement 920 s, placement 144 s, the tree stage 1,111 s and 57 to 109 s a hold pass, global
routing 823 s and 118 to 188 s a hold pass, the router 1,955 s at 42.1 GB (set-up 164 s, pass 0 672 s, pass 1 812 s,
pass 2 246 s, then three short passes, no marker), fill 169 s, extraction 40 s, the hold ECO 877 s and the net
renames 8 s. In the same folder the swaps took 134 to 200 s, and ``RECORD=1 make signoff`` ran three times (4a779ed
and a54b178 failed slack, 7e237b9 passed in 44 minutes with our own checks beside it).

Records: ``r01_trial_synthesis.rst``, ``r02_r04_placement.rst``, ``r05_r07_first_pass.rst``, ``r08_routed.rst``,
``r09_rebuild.rst``, ``r10_flow_time_trials.rst``, ``r11_router_passes.rst``,
``r12_current_flow_routed.rst``, ``r13_router_continuation.rst``, ``r15_whole_build.rst``,
``r16_r17_map_halo.rst``, ``r18_signoff.rst`` (with ``r18_eco_hold.txt``, the hold ECO's swaps as the stage wrote them),
``r19_rebuild.rst``, ``r20_r25_clock_tree.rst``, ``r26_r27_bist_status.rst``, ``r28_tap_update.rst``.
Sign-off's own record of the last run's figures (r28, stage ``final_swap``) is ``signoff.csv``, written by
``signoff run --record``.

RMSC release 1.2
================

Release 1.2 hands the RMSC block to chip integration from run r12's database after its ECO (stage ``r12_swap``): the
current flow's clock tree and global routing on run r09's placement, the detailed router run pass by pass to the end
of its second pass, fill, and one clock buffer swapped to SLVT for the one hold miss that routing left. Against
release 1.1 it meets timing in every mode at both corners and the electrical rules, where 1.1 missed setup by 29.1 ps,
hold by 0.9 ps and slew on 24 to 34 pins. The block is **not signed off**: the router left 4,995 markers, and
sign-off's routing, DRC and LVS checks fail on them. The rest of the router has not run, because its passes take one
to two hours each at this size.

=====================  ==========================================================================================
item                   value
=====================  ==========================================================================================
RTL                    frozen at commit a87fefd
flow and constraints   commit 7b99c13 up to placement (run r09), ad27ba7 for the tree and global routing (run r11b,
                       the same scripts as 206241c), 206241c for the router, the fill and sign-off, c02e24f for the ECO
database               run r12 after the router's second pass, with fill, and the threshold-flavour ECO
                       (``build/rmsc/r12_swap.odb``, ``make build/rmsc/r12_swap.odb`` from ``r12.odb``)
outline                336.6 x 168.3 um, 56,650 um2
sign-off               ``signoff run signoff/rmsc.toml -D stage=r12``, the whole run before the ECO: SIGNOFF FAIL (23
                       passed; open: routing, drc, lvs, slack; electrical failed on its own pending row, which no
                       longer covered a miss). On ``r12_swap``: ``--only slack,electrical,clocks`` with those rows
                       removed, SIGNOFF PARTIAL with
                       all three passed (setup +9.5 ps, hold +0.04 ps)
=====================  ==========================================================================================

Hand-off views
--------------

``make SIGNOFF_STAGE=r12_swap handoff`` writes the views into ``build/handoff/`` and reads each one back;
``make SIGNOFF_STAGE=r12_swap handoff-check-bad`` shows every read-back failing on a damaged view. Both ran on this
database. The integration notes describe each view and its limits.

==================================  ====================================================================================
file                                content
==================================  ====================================================================================
``rmsc.gds``                        layout with fill; the SRAMs are empty cells, since the kit's macros have no layout
``rmsc.lef``                        outline, signal pins, M8 and M9 supply straps as pins, M1 to M7 obstructed
``rmsc_<corner>.lib``               timing model of the ports in the functional mode, slow and fast corner
``rmsc.v``, ``rmsc_physical.v``     netlist without and with the physical-only cells
``rmsc_<corner>.spef``              parasitics of the released database, slow and fast (one extraction, one RC corner)
``rmsc_<mode>_<corner>.sdc``        standalone constraints of each mode at each corner, with the port budgets written out
``sdc_derivation.txt``              every value written into those SDC files, with its reference register
==================================  ====================================================================================

Known limitations
-----------------

- The block is not signed off. Detailed routing stopped after the router's second pass, so the GDS carries its
  markers: 110 DRC markers in 9 judged rules and 1,208 shorts by sign-off's LVS. The layout is not fit for tape-out,
  and the SPEF, the timing models and the standalone SDC rest on this routing.
- The hold margin is thin: the worst hold slack is +0.04 ps at the fast corner, at an SRAM address pin whose view is
  typical only. Finished routing will move it.
- The layout is run r09's placement with the current flow's later stages; the flow of one commit has not run from an
  empty build folder to the end, and r12's tree and global routing ran on three threads where the flow pins eight.
- The SRAM views have a typical corner alone, so every slack at an SRAM pin, the power and the IR drop are estimates.
- The timing model covers the functional mode only and gives each output one delay table from its longest path, so it
  is optimistic for hold at ``ahb_hrdata``; nine ``ahb_hrdata`` bits that are tied low have no arc. The kit has one
  RC corner, so both SPEF files are the same extraction.
- No ATPG patterns have been made; capture is timed but not simulated.
- The vertical resampling filter leaks up to three quarters of the neighbouring colour on coloured edges (design
  review S1).

Pending list
------------

Every row of ``signoff/pending`` at this release, with its figure and the run that measured it.

.. list-table::
   :header-rows: 1
   :widths: 20 80

   * - row
     - figure and run
   * - ``rmsc:routing``
     - run r12 (the current flow's tree and global routing on r09's placement, routed to the end of the router's second pass, with fill, stage r12): 4,995 markers by the router, 4,023 in 30 rules by sign-off's checker, most of them M2 shorts (1,226) and M2 end-of-line keep-out (765); the rest of the router has not run (route_passes); r11: 4,816 and 3,800
   * - ``rmsc:drc``
     - run r12 (stage r12): 110 markers in 9 rules that stock blocks do not break (M4 bends 35, M4 spacing 24 and 18, V4 spacing 21, V3 6, V5 3, M5 2, M3 1), from the unfinished routing (route_passes); r11: 139 in 11 rules
   * - ``rmsc:lvs``
     - run r12 (stage r12): 1,208 shorts in the GDS, from the unfinished routing (route_passes); r11: 1,137, r09's first pass: 1,439
   * - ``hold_shift_gated``
     - with scan_en held at 1 by case analysis, OpenSTA passes no clock through a clock gate whose SE is 1, so the shift mode's hold pass (flow/hold_mode.tcl) does not see the registers behind clock gates; their shift hold is repaired in the flow's SDC, where scan_en is free and tck reaches them, and the routed timing report (flow/final_timing.tcl) holds SE at the scan flops instead
   * - ``colour_leak``
     - the vertical resampling filter spans quads of two colours (design review S1), up to three quarters of the neighbouring colour on coloured edges
   * - ``cell_count``
     - 89,606 synthesized cells in run r09 (87,856 in r08, 50,000 planned), inside the locked 100,000
   * - ``ci_time``
     - CI took 2,524 s (42 minutes) on the last landing against an aim of 20 minutes. Synthesis, global placement and placement run in a row, and global placement spends 17 minutes of its first timing-driven iteration in one single-threaded step that takes out 7,272 buffers (mostly ABC's) and puts back 3,253 (run r11, timed line by line). Removing ABC's buffers before the placer (run r10) cut that stage to 6 minutes but left the clock gates' enable paths 220 ps worse at the tree; a placement without timing-driven iterations (run r12b, 141 s) left the tree stage's setup repair at -137.5 ps. The flow and CI keep the step
   * - ``flow_time``
     - run r09 to global routing: 2 h 13 min (synthesis 7, global placement 22, tree 51 with 4 more for the four hold passes, global routing 26 with 15 more); detailed routing in run r12: set-up 7 minutes, pass 0 68 minutes, pass 1 101 minutes at 12 threads and 41.2 GB, with the rest of the router still to run (route_passes). Global placement spends 17 of its 26 minutes in one single-threaded step of its first timing-driven iteration (taking out 7,272 buffers and putting back 3,253); without timing-driven iterations it takes 141 s, but the tree stage then cannot meet setup (run r12b: repair ended at -137.5 ps against +10.3)
   * - ``route_passes``
     - the whole router has not run to its end. Runs r11 and r12 ran it pass by pass (flow/route_steps.tcl, the stock schedule without its two whole-die passes after the first): r12 on the current flow's global routing, pass 0 19,744 markers in 4,071 s, pass 1 (rip-up at markers only, eight maze iterations) 4,995 in 6,059 s, at 12 threads and 41.2 GB, 2 h 56 min with set-up, ended there by its time budget so that sign-off fitted in the session (r11: 19,140 and 4,816 in 4,275 s and 7,374 s). At that rate the remaining passes need most of another session, so the whole router and a whole build do not fit into one
   * - ``eco_not_run``
     - the timing ECO stage that adds cells (flow/eco.tcl, then flow/eco_route.tcl) has not run on a routed database: its detailed routing would start with the router's incremental pass over every tile of the die (run r09), more than an hour at this size. Run r12 used the routing-free threshold-flavour ECO (flow/eco_swap.tcl, stage r12_swap), which closed its one timing miss
   * - ``grt_mode_setup``
     - after global routing the mode sessions' own global route estimates setup below the flow's session (run r11b: +5.9 ps func, +5.7 ps bist, against +10.0 ps; r09: -1.3 and -16.2 against +8.4); the mode sessions repair hold alone. Routed and extracted, setup met in every mode in run r12 (+9.5 ps, slow corner)
   * - ``mutant_28``
     - the mutant that drops one stage of the BIST state toggle synchronizer (u_regs.u_bist_state_sync) survives: in a zero-delay simulation it only moves the BIST fields of STATUS by about one fab_clk cycle, which the interface specification leaves free; the specification's two-flop rule can be checked only at the synchronizer inside the design, which the bench must not reach and which sign-off's mutant build flattens away, so a check bound there stayed silent on this mutant in all twelve runs (tb/README.rst)
   * - ``mutant_105``
     - the mutant that drops read_tail from the line buffer's readable term survives and is equivalent in functional operation (scan_en at 0): read_tail at 1 always implies written_all at 1, by the argument in tb/README.rst; it differs only with scan_en at 1
   * - ``pixel_tree_skew``
     - the pixel tree spreads its registers over 92.8 ps at the slow corner in run r12 (make clock-report; 94.6 ps in r09 and r11, 86 ps in r07 and r08); sign-off's clock check, with its bound for port registers, passes; the spread is kept open as a tree-quality item, and the same coarse balance of the clock gate copies gives the hold cells of gate_copy_hold and run r12's one hold miss before its ECO
   * - ``floorplan_utilization``
     - run r09: 54.3% of the core at placement (29,592 um2 of cells, taps and macros on 54,454 um2), over the 54% from which the outline was frozen (r07: 53.9%); synthesis leaving out AO221, AO32, OA211, OA222 and OA33 for the router's pin access added about 1.6% of cell area. The outline stays as frozen and locked
   * - ``flow_unbuilt``
     - the flow at this commit has not run through a whole build from an empty build folder. Run r12 ran its tree and global routing (on three threads, where the flow pins eight) on run r09's placement, whose stages have not changed since, then the router, fill, the routing-free ECO and sign-off; the README's figures are r12's
   * - ``gate_copy_hold``
     - 3,297 of run r09's hold cells delay direct register-to-register transfers between flops on different clock gate copies (2,380) or between the free tree and a gate copy (917), for example u_in_stream.word_data into u_line_buffer.pending_data; run r12 still has 4,892 hold cells. The tree builder balances the gate copies' branches coarsely, and no tree change for them has been tried

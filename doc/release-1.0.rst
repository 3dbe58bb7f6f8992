RMSC release 1.0
================

Release 1.0 hands the RMSC block to chip integration as it stands after run r09. The block is **not signed off**:
the last whole sign-off run ends in SIGNOFF FAIL. Routing, DRC, LVS, slack and electrical fail on rows of the pending list below. Clocks passed every item of its own and failed only because its pending row had nothing left under it, and that row was removed after the run.
The release goes out from the best routed database that the flow has made, the detailed router's first pass of run
r09 with fill (stage ``first``), because the rest of the router has not finished inside one working session.

=====================  ==========================================================================================
item                   value
=====================  ==========================================================================================
RTL                    frozen at commit a87fefd
flow and constraints   commit 7b99c13 for the run (records and documents changed since); sign-off started at a1efdc8
database               run r09, router's first pass with fill (``make SIGNOFF_STAGE=first signoff``)
outline                336.6 x 168.3 um, 56,650 um2
sign-off               ``signoff run signoff/rmsc.toml -D stage=first``: SIGNOFF FAIL (22 passed; open: routing, drc, lvs, slack, electrical; failed: clocks)
=====================  ==========================================================================================

Hand-off views
--------------

``make SIGNOFF_STAGE=first handoff`` writes the views into ``build/handoff/`` and reads each one back;
``make SIGNOFF_STAGE=first handoff-check-bad`` shows every read-back failing on a damaged view. The integration notes
describe each view and its limits.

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

- The block is not signed off. Detailed routing stopped after the router's first pass, so the GDS carries the pass's
  markers: 265 DRC markers in 12 judged rules and 1,439 shorts by sign-off's LVS. The layout is not fit for tape-out,
  and the SPEF, the timing models and the standalone SDC rest on this routing.
- Setup misses by 29.9 ps on the bound from ``pix_rst_n`` to ``m_axis_tvalid`` in the functional and BIST modes at the
  slow corner. Every other path and hold in every mode at both corners are met.
- Slew exceeds the 0.32 ns limit on 23 to 27 pins in every mode and corner (worst 0.395 ns).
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
     - run r09 (sign-off on the router's first pass with fill, stage first): 19,140 markers by the router, 10,793 in 27 items by sign-off's checker, most of them end-of-line keep-out on M2 (4,206) and cut spacing at the supply straps on V3 and V4 (463); the rest of the router has not run (route_passes); r08: 27,675 and 18,658
   * - ``rmsc:drc``
     - run r09 (sign-off on the router's first pass with fill, stage first): 265 markers in 12 rules that stock blocks do not break (M4 spacing 128, M4 bends 61, V4 spacing 52, V3 9, V5 5, M5 6, M2 and M3 corner spacing 4), on 116 of 578 windows, from the unfinished routing (route_passes); r08: 253 in 8 rules
   * - ``rmsc:lvs``
     - run r09 (first pass with fill): 1,439 shorts in the GDS, from the router's first pass (route_passes); r08: 1,689
   * - ``rmsc:slack``
     - run r09 (first pass with fill): setup -29.9 ps in func and bist at the slow corner on one endpoint, the bound from pix_rst_n to m_axis_tvalid, which hold repair lengthened by 140 ps of delay cells on pix_rst_n before its fanout splits; hold met in every mode at both corners; the ECO has not run (final_timing, eco_not_run)
   * - ``rmsc:electrical``
     - run r09 (first pass with fill): slew over the 0.32 ns limit on 23 to 27 pins in every mode and corner, worst 0.395 ns at the slow corner on place6357/A and on the enable of u_window.g_word[6].u_transport_gate.u_icg_copy7; not traced yet; r08's 0.62 ns on the tie-cell net is gone
   * - ``hold_shift_gated``
     - with scan_en held at 1 by case analysis, OpenSTA passes no clock through a clock gate whose SE is 1, so the shift mode's hold pass (flow/hold_mode.tcl) does not see the registers behind clock gates; their shift hold is repaired in the flow's SDC, where scan_en is free and tck reaches them, and the routed timing report (flow/final_timing.tcl) holds SE at the scan flops instead
   * - ``colour_leak``
     - the vertical resampling filter spans quads of two colours (design review S1), up to three quarters of the neighbouring colour on coloured edges
   * - ``cell_count``
     - 89,606 synthesized cells in run r09 (87,856 in r08, 50,000 planned), inside the locked 100,000
   * - ``ci_time``
     - CI took 2,587 s (43 minutes) on the last landing against an aim of 20 minutes; synthesis, global placement and placement (37 to 42 minutes) run in a row, and global placement spends about 17 minutes of its first timing-driven iteration removing and re-timing about 6,000 buffers that ABC left; removing them before the placer (run r10) cut that stage to 6 minutes but cost the clock tree stage more than it saved, so the flow and CI keep the placer's own removal
   * - ``flow_time``
     - run r09 to global routing: 2 h 13 min (synthesis 7, global placement 22, tree 51 with 4 more for the four hold passes, global routing 26 with 15 more), and the detailed router's first pass 73 minutes at 12 threads and 40 GB; a start of the rest of the router from the first pass's database took a whole pass again (77 minutes, 40.5 GB). Run r10 (branch next) cut the tree stage from 3,222 s to 1,995 s on r09's placement with the same tree and repair; removing ABC's buffers before global placement cut that stage from 1,428 s to 371 s but left the tree's setup repair 220 ps further behind, and was dropped
   * - ``route_passes``
     - run r08 ran the router's first pass alone (27,675 markers); run r09's first pass left 19,140 markers (73 minutes, 40.4 GB); the rest of the router, started from that database, spent 77 minutes on another whole pass (22,723 markers) and was stopped at its second pass, since its passes take 70 to 100 minutes each and it cannot end inside one session beside sign-off; the whole router has not run
   * - ``eco_not_run``
     - the timing ECO stage (flow/eco.tcl, one session for the flow's SDC and one for each mode, then flow/eco_route.tcl) has not run on a routed database; on run r09's first pass its first job would be the -29.9 ps from pix_rst_n to m_axis_tvalid (final_timing)
   * - ``final_timing``
     - run r09, router's first pass with fill (make final-timing, parasitics extracted with the platform's rules): setup -29.9 ps in func and bist at the slow corner on one endpoint, the bound from pix_rst_n to m_axis_tvalid, where hold repair put 140 ps of delay cells (HB4xp67 and BUFx4) on pix_rst_n before its fanout splits; every other path, every SRAM pin and hold in every mode at both corners are met (worst hold +1.1 ps fast)
   * - ``grt_mode_setup``
     - after run r09's global routing the mode sessions' own global route estimates setup at -1.3 ps (func) and -16.2 ps (bist), against +8.4 ps in the flow's session; the mode sessions repair hold alone, and setup is for the ECO stage on extracted parasitics
   * - ``mutant_28``
     - the mutant that drops one stage of the BIST state toggle synchronizer (u_regs.u_bist_state_sync) survives: in a zero-delay simulation it only moves the BIST fields of STATUS by about one fab_clk cycle, which the interface specification leaves free; killing it would need a cycle-exact expectation that the specification does not give
   * - ``mutant_105``
     - the mutant that drops read_tail from the line buffer's readable term survives and is equivalent in functional operation (scan_en at 0): read_tail at 1 always implies written_all at 1, by the argument in tb/README.rst; it differs only with scan_en at 1
   * - ``pixel_tree_skew``
     - the pixel tree spreads its registers over 94.6 ps at the slow corner in run r09 (make clock-report on the first pass with fill; 86 ps in r07 and r08); sign-off's clock check, with its bound for port registers, passes in run r09; the spread is kept open as a tree-quality item
   * - ``floorplan_utilization``
     - run r09: 54.3% of the core at placement (29,592 um2 of cells, taps and macros on 54,454 um2), over the 54% from which the outline was frozen (r07: 53.9%); synthesis leaving out AO221, AO32, OA211, OA222 and OA33 for the router's pin access added about 1.6% of cell area. The outline stays as frozen and locked

RMSC release 1.3
================

Release 1.3 hands the RMSC block to chip integration from run r15's database after its ECO (stage ``r15_swap``): the
whole flow of commit 0bf85e5 from an empty build folder (``make signoff``, 2 h 55 min), the detailed router run to
the end of its schedule, fill, and one clock buffer swapped to SLVT for the one hold miss that routing left. Against
release 1.2 the router has finished: LVS finds no short or open, DRC no marker in a judged rule, and the router one
marker where 1.2 had 4,995. The block is **not signed off**: that one marker, an M4 spacing between the two map SRAMs,
which the floorplan abutted, stays, and sign-off's verdict on this database is SIGNOFF OPEN (27 checks passed, routing
open on its pending row). Its fix (commit 843c56b) moves a macro; its build (run r17) routed with no marker and has no
sign-off verdict yet (run record "Runs r16 and r17: the map SRAMs a halo apart").

=====================  ==========================================================================================
item                   value
=====================  ==========================================================================================
RTL                    frozen at commit a87fefd
flow and constraints   commit 0bf85e5 for the whole build (run r15), 2ad2904 for the ECO's swap list; the release
                       commit's flow moves the lower map SRAM (843c56b) and repairs setup without pin swaps (7f0f1de)
database               run r15 with fill and the threshold-flavour ECO (``build/rmsc/r15_swap.odb``, made by
                       ``make build/rmsc/r15_swap.odb`` from ``r15.odb``, a copy of r15's ``final.odb``)
outline                336.6 x 168.3 um, 56,650 um2
sign-off               ``RECORD=1 make SIGNOFF_STAGE=r15_swap signoff``, the whole run on the ECO's database:
                       SIGNOFF OPEN, 27 passed; routing open on its pending row (the one
                       marker between the map SRAMs); run r15 before the ECO (stage ``final``): SIGNOFF FAIL, 24
                       passed, hold -0.028 ps and the stale DRC and LVS rows of r12
=====================  ==========================================================================================

Hand-off views
--------------

``make SIGNOFF_STAGE=r15_swap handoff`` writes the views into ``build/handoff/`` and reads each one back;
``make SIGNOFF_STAGE=r15_swap handoff-check-bad`` shows every read-back failing on a damaged view. Both ran on this
database.
The integration notes describe each view and its limits.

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

- The block is not signed off. The layout keeps one M4 spacing marker between the map SRAMs (``u_map0`` pin
  ``rd_out[0]`` against the obstruction of ``u_map1``), which the router cannot mend; the flow's fix moves the lower
  map SRAM and has not yet produced a routed database that sign-off passes.
- The hold margin is thin: the worst hold slack is +0.13 ps at the fast corner, at an SRAM address pin whose view is
  typical only, and the ECO's swap closed the one miss (-0.028 ps) that routing left.
- The SRAM views have a typical corner alone, so every slack at an SRAM pin, the power and the IR drop are estimates.
- The timing model covers the functional mode only and gives each output one delay table from its longest path, so it
  is optimistic for hold at ``ahb_hrdata``; nine ``ahb_hrdata`` bits that are tied low have no arc. The kit has one
  RC corner, so both SPEF files are the same extraction.
- No ATPG patterns have been made; capture is timed but not simulated.
- The vertical resampling filter leaks up to three quarters of the neighbouring colour on coloured edges (design
  review S1).

Pending list
------------

The rows of ``signoff/pending`` at this release, each in short; the file gives every figure in full.

- ``rmsc:routing``: run r15: one M4 spacing marker between the abutted map SRAMs (u_map0 pin rd_out[0] against u_map1's obstruction); the fix of commit 843c56b routed with no marker in run r17, which has no sign-off verdict yet.
- ``hold_shift_gated``: the shift mode's hold pass does not see registers behind clock gates (scan_en held at 1); their shift hold is repaired in the flow's SDC.
- ``colour_leak``: the vertical resampling filter leaks up to three quarters of the neighbouring colour on coloured edges (design review S1).
- ``cell_count``: 89,606 synthesized cells against 50,000 planned, inside the locked 100,000.
- ``ci_time``: CI took 1,610 s (27 minutes) on the last landing against an aim of 20 minutes.
- ``eco_not_run``: the ECO stage that adds cells has not run on a routed database; the routing-free swap closed the one hold miss.
- ``grt_mode_setup``: after global routing the mode sessions' own estimates give setup a few ps below the flow's session; routed and extracted, setup is met.
- ``mutant_28``: the mutant that drops one stage of the BIST state synchronizer survives; it only moves the STATUS BIST fields by about one fab_clk cycle.
- ``mutant_105``: the mutant that drops read_tail from the line buffer's readable term survives and is equivalent in functional operation.
- ``pixel_tree_skew``: the pixel tree spreads its registers over 92.8 ps at the slow corner; sign-off's clock check passes.
- ``floorplan_utilization``: 54.3% of the core at placement against the 54% from which the outline was frozen.
- ``flow_unbuilt``: the flow at the release commit has not run whole from an empty build folder through sign-off; run r17 (the map SRAM halo) routed clean, with two hold misses that a listed swap closes in our timing report.
- ``gate_copy_hold``: hold cells on transfers between clock gate copies; the tree builder balances the copies' branches coarsely.

RMSC release 1.5
================

Release 1.5 hands the RMSC block to chip integration from run r19's database (stage ``final``). One ``make signoff``
from an empty build folder at commit 9f86bd6 built it and gave **SIGNOFF PASS** for ``rmsc`` with 28 checks passed,
and our own eleven checks beside it passed. The design, flow and figures are those of release 1.4: run r19 rebuilt
run r18's database byte for byte (run record "Run r19: one make signoff from an empty build folder"), so release 1.4's
one limitation of its own, a database from two makes in one build folder, is gone.

=====================  ==========================================================================================
item                   value
=====================  ==========================================================================================
RTL                    frozen at commit a87fefd
flow and constraints   commit 9f86bd6, one ``make signoff`` from an empty build folder in 3 h 14 min
database               ``build/rmsc/final.odb``: routed, filled, 13 threshold-flavour swaps by the hold ECO
outline                336.6 x 168.3 um, 56,650 um2
sign-off               ``RECORD=1 make signoff``: SIGNOFF PASS, 28 passed; setup +11.6 ps, hold +0.59 ps; no router
                       marker; DRC and LVS clean; clock-pin slew 36.1 ps; IR drop 1.30% and 1.50%
=====================  ==========================================================================================

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` and reads each one back; ``make handoff-check-bad`` shows
every read-back failing on a damaged view. Both ran on this database (run r19, stage ``final``).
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

- The hold margin is thin: +0.59 ps at the fast corner in shift and capture and +0.76 ps in the functional and BIST
  modes, on transfers from the line buffer's read registers into the window's gate copies, after the ECO's swaps.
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

- ``hold_shift_gated``: the shift mode's hold pass does not see registers behind clock gates (scan_en held at 1); their shift hold is repaired in the flow's SDC.
- ``colour_leak``: the vertical resampling filter leaks up to three quarters of the neighbouring colour on coloured edges (design review S1).
- ``cell_count``: 89,606 synthesized cells against 50,000 planned, inside the locked 100,000; 99,981 after global routing.
- ``ci_time``: CI took 1,308 s and 1,692 s (22 and 28 minutes) in clean clones of the release's commits and 1,935 s on the landing before, against an aim of 20 minutes.
- ``eco_not_run``: the ECO stage that adds cells has not run on a routed database; the routing-free hold ECO is a flow stage.
- ``grt_mode_setup``: after global routing the mode sessions' own estimates give setup below the flow's session (r19: -1.8 ps bist); routed and extracted, setup is met (+11.6 ps).
- ``mutant_28``: the mutant that drops one stage of the BIST state synchronizer survives; it only moves the STATUS BIST fields by about one fab_clk cycle.
- ``mutant_105``: the mutant that drops read_tail from the line buffer's readable term survives and is equivalent in functional operation by a hand argument; a formal attempt closed it for one stripe width only.
- ``pixel_tree_skew``: the pixel tree spreads its registers over 83.8 ps at the slow corner; sign-off's clock check passes.
- ``floorplan_utilization``: 54.3% of the core at placement against the 54% from which the outline was frozen.
- ``gate_copy_hold``: hold cells between clock gate copies (4,145 inserted by the tree stage of r18 and r19); no tree change for them has been tried.
- ``sram_power_model``: sign-off counts each line buffer SRAM at 3.91 to 3.94 mW against the plan's 4.0 mW; 0.8 mW short in all, under 0.02 point of IR drop.

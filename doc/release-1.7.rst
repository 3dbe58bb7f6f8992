RMSC release 1.7
================

Release 1.7 hands the RMSC block to chip integration from run r28's database (stage ``final_swap``). It carries the
TAP mend, which updates the instruction and the BIST start request on the falling edge of ``tck`` in Update-IR and
Update-DR, in a new layout built by the whole flow from an empty build folder, with 73 threshold-flavour swaps on the
routed database for the last setup and hold misses. Sign-off gave **SIGNOFF PASS** for ``rmsc`` with 28 checks
passed, and our own steps passed (run record "Run r28: the TAP update edge in a new layout").

=====================  ==========================================================================================
item                   value
=====================  ==========================================================================================
RTL                    commit 6e1a81a
flow and constraints   run r28: ``make final`` from an empty build folder at commit 6e1a81a, release 1.6's flow
database               ``build/rmsc/final_swap.odb``: routed, filled, 9 clock-cell swaps by the hold ECO, 293 nets
                       renamed, then the 73 swaps of ``flow/eco_swaps/final.txt`` (commit 7e237b9)
outline                336.6 x 168.3 um, 56,650 um2
sign-off               ``RECORD=1 make signoff`` at commit 7e237b9: SIGNOFF PASS, 28 passed; setup +12.45 ps, hold
                       +1.68 ps; no router marker; DRC and LVS clean; IR drop 1.72% and 1.20%; workload power
                       100.2 mW at the slow corner
=====================  ==========================================================================================

What changed
------------

- The BIST start request and the instruction change on the falling edge of ``tck`` in Update-DR and Update-IR. In
  release 1.6 they changed half a ``tck`` period later, on the rising edge that leaves the state, so a request that
  ``trst_n`` cleared within that half period was lost, and with ``tck`` stopped low in Update-DR no run started.
- The time to done counts from that falling edge (interface specification, JTAG).
- New layout: setup +12.45 ps and hold +1.68 ps in sign-off; placement at 54.4% of the core, over the 54% of the
  frozen outline (release 1.6: 53.9%).

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` and reads each one back; ``make handoff-check-bad`` shows
every read-back failing on a damaged view. Both ran on this database (run r28, stage ``final_swap``).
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

- Placement reaches 54.4% of the core, over the 54% from which the outline was frozen (listed as
  ``floorplan_utilization``).
- The hold margin is thin in every mode at the fast corner, and the port budgets' reference register, which the
  constraints take as the register nearest the mean clock arrival, moved with the last clock swaps. The last round
  of swaps therefore touched only data-side cells.
- The SRAM views have a typical corner alone, so every slack at an SRAM pin, the power and the IR drop are estimates.
- The timing model covers the functional mode only and gives each output one delay table from its longest path, so it
  is optimistic for hold at ``ahb_hrdata``; nine ``ahb_hrdata`` bits that are tied low have no arc. The kit has one
  RC corner, so both SPEF files are the same extraction.
- No ATPG patterns have been made; capture is timed but not simulated.
- The vertical resampling filter leaks up to three quarters of the neighbouring colour on coloured edges (design
  review S1).

Pending list
------------

The rows of ``signoff/pending`` at this release, in short; the file gives every figure in full.

- ``hold_shift_gated``: the shift mode's hold pass does not see registers behind clock gates (scan_en held at 1); their shift hold is repaired in the flow's SDC.
- ``colour_leak``: the vertical resampling filter leaks up to three quarters of the neighbouring colour on coloured edges (design review S1).
- ``floorplan_utilization``: 54.4% of the core at placement in run r28, over the 54% of the frozen outline.
- ``cell_count``: 89,611 synthesized cells against 50,000 planned, inside the locked 100,000; 94,647 after global routing.
- ``ci_time``: CI took 31 minutes in a clean clone of commit 7686dbe beside a sign-off run, against an aim of 20 minutes.
- ``eco_not_run``: the ECO stage that adds cells has not run on a routed database; the hold ECO and the listed swaps only change threshold flavours.
- ``grt_mode_setup``: after global routing the mode sessions' own estimates give setup below the flow's session (r28: -13.3 ps bist against +8.3 ps); routed, setup missed by 5.30 ps until the listed swaps.
- ``mutant_28``: the mutant that drops one stage of the BIST state synchronizer survives; it only moves the STATUS BIST fields by about one fab_clk cycle, inside the specification's crossing bound.
- ``mutant_105``: the mutant that drops read_tail from the line buffer's readable term survives and is equivalent in functional operation by a hand argument; a formal attempt closed it for one stripe width only.
- ``gate_copy_hold``: hold cells between clock gate copies: 2,516 at the tree stage and 222 after global routing in run r28, against the aim of at most half of release 1.5's 4,145.

RMSC release 1.6
================

Release 1.6 hands the RMSC block to chip integration from run r26b's database (stage ``final``), which run r27
rebuilt byte for byte with one ``make signoff`` from an empty build folder at commit 0fb4d60. It carries the BIST
status mend and capture timed with ``scan_en`` free, in a new layout with the pixel clock tree that has the clock gates
as leaf drivers of one register tree. Sign-off gave **SIGNOFF PASS** for ``rmsc`` with 28 checks passed, and our own
steps passed (run record "Runs r26 and r27: the BIST status and scan_en mends in a new layout").

=====================  ==========================================================================================
item                   value
=====================  ==========================================================================================
RTL                    commit 6065043
flow and constraints   run r26 from an empty build folder at commit 6065043, then the final stage and sign-off
                       again at commit 0fb4d60 (run r26b); our netlist simulations at commit 87fc042
database               ``build/rmsc/final.odb``: routed, filled, 7 threshold-flavour swaps by the hold ECO, 290 nets
                       renamed where they shared a name with an instance
outline                336.6 x 168.3 um, 56,650 um2
sign-off               ``RECORD=1 make signoff``: SIGNOFF PASS, 28 passed; setup +0.37 ps, hold +1.11 ps; no router
                       marker; DRC and LVS clean; clock-pin slew 46.1 ps; IR drop 1.51% and 1.19%; workload power
                       100.3 mW at the slow corner
rebuild                run r27: ``RECORD=1 make signoff`` from an empty build folder at commit 0fb4d60 in 2 h 22 min,
                       SIGNOFF PASS, 28 passed, our twelve steps passed; the same final DEF and netlist
=====================  ==========================================================================================

What changed
------------

- ``STATUS`` (``BIST_ACTIVE``, ``BIST_DONE``, ``BIST_PASS``), ``BIST_FAIL`` and ``STRIPES`` read 0 within 5
  ``fab_clk`` cycles of ``pix_rst_n`` falling and stay 0 through its release. In release 1.5 the BIST result stayed
  in ``STATUS`` all through the reset.
- ``BIST_STATUS`` captures pass only together with done. In release 1.5 a capture in the last ``pix_clk`` cycle of a
  run could read pass 1 with done 0.
- Capture is timed with ``scan_en`` free, so its path to the SE pins of the scan flops and clock gates is signed off
  on its ``tck`` budget at both corners (worst hold +11.7 ps at the fast corner). The capture SDC of the hand-off
  views no longer holds ``scan_en`` at 0.
- The integration notes now require ``fab_clk`` to be no faster than ``pix_clk`` and ``pix_rst_n`` to be held low
  for more than three ``fab_clk`` cycles, and give crossing times for ``STATUS`` and ``STRIPES`` and a bound on the
  BIST time (interface specification, Registers and JTAG).
- Pixel clock tree: clock power of the workload 12.2 mW against 28.2 mW, spread 40.4 ps against 83.8 ps and mean
  insertion 425.0 ps against 490.6 ps at the slow corner. Total workload power 100.3 mW against 115.9 mW, with each
  line buffer SRAM counted at 3.99 to 4.01 mW against 3.91 to 3.94 mW.
- Placement at 53.9% of the core, inside the 54% of the frozen outline.

Hand-off views
--------------

``make handoff`` writes the views into ``build/handoff/`` and reads each one back; ``make handoff-check-bad`` shows
every read-back failing on a damaged view. Both ran on this database (run r26b, stage ``final``).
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

- The setup margin is thin: +0.37 ps at the slow corner in the functional and BIST modes, on one resampler endpoint
  (``u_resampler.g_column[0].g_fir[4].u_fir.sum[4]``), with the next endpoint at +7.6 ps. Release 1.5 had +11.6 ps.
- The hold margin is thin: sign-off's +1.11 ps and +0.72 ps in our report at the fast corner in capture, after the
  hold ECO's swaps for a -1.84 ps shift miss on the TAP's data register.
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
- ``cell_count``: 89,236 synthesized cells against 50,000 planned, inside the locked 100,000; 93,710 after global routing.
- ``ci_time``: CI took 24 minutes in a clean clone of commit 8ac48dd (22 and 28 minutes in earlier ones), against an aim of 20 minutes.
- ``eco_not_run``: the ECO stage that adds cells has not run on a routed database; the routing-free hold ECO is a flow stage.
- ``grt_mode_setup``: after global routing the mode sessions' own estimates give setup below the flow's session (r26: +5.1 ps bist against +6.9 ps); routed and extracted, setup is met (+0.37 ps).
- ``mutant_28``: the mutant that drops one stage of the BIST state synchronizer survives; it only moves the STATUS BIST fields by about one fab_clk cycle, inside the specification's crossing bound.
- ``mutant_105``: the mutant that drops read_tail from the line buffer's readable term survives and is equivalent in functional operation by a hand argument; a formal attempt closed it for one stripe width only.
- ``gate_copy_hold``: hold cells between clock gate copies: 2,254 at the tree stage and 238 after global routing in run r26, against the aim of at most half of release 1.5's 4,145.

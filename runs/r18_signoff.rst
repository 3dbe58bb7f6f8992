Run r18: the hold ECO as a flow stage and the far clock sinks
=============================================================

Sign-off on r17 after its swap (stage ``r17_swap``)
----------------------------------------------------

Run r17 (``r16_r17_map_halo.rst``) routed with no marker and left two hold misses at the fast corner, and its
sign-off run was cut by the session's stop. This session ran ``RECORD=1 make SIGNOFF_STAGE=r17_swap signoff`` in
r17's clone at commit d5cca6b (the pending row ``rmsc:routing`` removed), 23:44 to 00:23 UTC: the swap of
``flow/eco_swaps/r17.txt`` (one capture leaf to SLVT), the GDS and netlist, and the whole sign-off run with our own
checks beside it. The lock was not compared there (the clone had no lock folder beside it), so this verdict is not
the block's::

    FAIL  clocks       28 of 32 items passed, 1882 s
    PASS  slack        96 of 96 items passed, 1148 s
    PASS  routing      6 of 6 items passed, 2113 s
    PASS  lvs          7 of 7 items passed, 870 s
    PASS  drc          3 of 3 items passed, 1277 s
    SIGNOFF FAIL rmsc (not signed off): 26 passed; failed: clocks; not applicable: lock, frozen, antenna, rebuilt, levels, faults, record

Every other check passed, and our own ten steps passed (routed timing, SLVT, clock report, scan shift and memory
BIST on the routed netlist with their bad cases, four-state start). Routing passed with no marker, so the removal of
the pending row ``rmsc:routing`` stands. The slack check passed with worst setup +5.451 ps and worst hold +0.207 ps.

The four clock items that failed are one finding, the clock-pin slew at the typical corner in each mode::

    slew/func/TT  62.277 ps (at most 60), u_in_stream.word_data[6]$_DFF_P_/CLK; 2 of 16800 pins over

Cause, read from the routed database (a session with the typical Liberty views and r17_swap's parasitics gives
sign-off's figure, 62.28 and 62.22 ps): both registers hang on ``clknet_1_1__leaf_u_in_stream.u_word_gate.gclk_copy1``,
a BUFx12 leaf at (107.2, 85.9) um whose other seven registers lie at (120 to 136, 65 to 72) um, while
``word_data[5]`` and ``[6]`` lie at (75, 125) um among the registers of the sibling leaf of the same gate copy, 72 um
from their own buffer and 40 um from the sibling. The tree builder's sink clustering put them there. The wire sets
the slew, not the driver: the same session with the leaf buffer as BUFx12 SLVT, BUFx16f, BUFx24 and BUFx16f SLVT gave
60.75, 59.13, 58.24 and 58.08 ps, and only the SLVT swap keeps the layout. No routing-free change mends it.

Fixes
-----

- Commit 72b0520, the tree stage (``flow/cts.tcl``): after the tree builder, a register more than 40 um from its leaf
  buffer moves to the nearest sibling leaf of the same parent net if that one is at most three quarters as far. On
  r17's tree the rule moves seven registers: ``word_data[5]`` and ``[6]``, ``u_line_buffer.pending_data[4]`` and
  ``[5]`` (the same pattern on the pending gate's copy 1, 72 um against 40), ``lb_rdata[447]`` (47 against 19 um) and
  two registers of a disparity gate copy (43 against 17 um). The change alters the tree, so the flow runs again from
  the tree stage on.
- Commit 8e52cc4, the hold ECO as a flow stage: fill now writes ``filled.odb``, its parasitics are extracted once
  (``flow/extract.tcl``), and ``flow/eco_hold.tcl`` makes ``final.odb`` in one session a mode (func, bist, shift,
  capture, each at both corners). For each endpoint under 0.5 ps of hold it tries the capturing register's clock
  buffer to SLVT, then the SLVT cells of the data path from the endpoint back to LVT, each a swap between masters of
  the same layout (``flow/eco_common.tcl``, shared with ``flow/eco_swap.tcl``), and keeps a swap only where the mode's
  hold deficit (the sum of what its endpoints lack of 0.5 ps) falls and its worst setup stays at 2 ps or above. Its
  swaps and what stays under the margin are in ``build/flow/reports/eco_hold_MODE.txt``. On r17's routed database
  (a trial outside make, with r17's parasitics) it chose by itself the swap that had been chosen by hand:

  ::

      eco_hold: func before: setup 5.451 ps, hold -0.428851 ps, 3 endpoints below the 0.5 ps margin
      eco_hold: func after: setup 5.451 ps, hold 0.410366 ps, 1 endpoints below the margin, 1 swaps, 0 rejected
      eco_hold: shift after: setup 361.097 ps, hold 0.207473 ps, 1 endpoints below the margin, 0 swaps, 0 rejected

  The endpoint left at +0.21 ps in shift and capture (the scan input of ``u_window.g_word[7].transport[106]``) has no
  SLVT cell on its data path and its capture leaf is SLVT already.

Run r18: ``make signoff`` from an empty build folder
----------------------------------------------------

``RECORD=1 make ROUTE_BUDGET_S=7200 signoff`` in a clean clone with an empty build folder. It was started at d5cca6b
(23:43 UTC) and at 8e52cc4 (00:04) and stopped both times in global placement and the tree stage for the two fixes
above; the run that counts started at commit 72b0520 at 00:30 UTC from an empty build folder again. Stage times on
this machine (15 cores, 47 GB), beside a trial of the hold ECO and our diagnostic sessions until 01:10:

======================  ==========================================================================================
stage                   r18
======================  ==========================================================================================
synthesis               212 s (89,606 cells, as in every run since r09)
global placement        959 s (838 s in r15, which had the machine to itself)
placement               144 s
tree                    797 s, 4,145 hold buffers; seven registers moved to a nearer sibling leaf, two off nets above
                        the leaves; setup +9.8 ps, hold +9.7 ps; hold passes 49 to 94 s
global routing          760 s, no overflow, +10.4 ps setup and +10.0 ps hold in the flow's session; the mode
                        sessions' own estimates: func +1.6 ps, bist -1.8 ps setup (pending ``grt_mode_setup``); hold
                        passes 102 to 161 s
detailed routing        4,990 s at 42.4 GB: set-up 155 s, pass 0 1,404 s (19,890 markers), pass 1 2,139 s (5,281),
                        pass 2 1,181 s (118), pass 3 100 s (0); no marker
fill, extraction        160 s, 43 s
======================  ==========================================================================================

The hold ECO of 8e52cc4's flow (the capture leaf alone) then left five endpoints of ``u_window.g_word[7]`` under 0 ps,
the same registers as r17's misses but deeper (the routed database before the ECO: -2.06 ps func, -1.29 ps shift)::

    eco_hold: func before: setup 11.596 ps, hold -2.062794 ps, 15 endpoints below the 0.5 ps margin
    eco_hold: func after: setup 11.596 ps, hold -1.114719 ps, 6 endpoints below the margin, 7 swaps, 0 rejected
    eco_hold: shift after: setup 360.263 ps, hold -1.291023 ps, 7 endpoints below the margin, 2 swaps, 0 rejected
    # left below the margin: u_window.g_word[7].transport[106]$_DFF_P_/D hold -1.291 ps

Their leaf buffers were SLVT by then and their data paths (from the line buffer's read registers ``lb_rdata``) hold no
SLVT cell. Commit 5983c0a lets the stage try the capture clock path further up, to the gate copy's root buffer and its
ICG copy. Its functional session on a copy of that database closed them (deficit 5.27 to 0 ps, setup unchanged)::

    clkbuf_0_u_window.g_word\[7\].transport_clk_copy7 BUFx12_ASAP7_75t_L -> BUFx12_ASAP7_75t_SL  (clock level 1)
    u_window.g_word\[7\].u_transport_gate.u_icg_copy7   ICGx3_ASAP7_75t_L  -> ICGx3_ASAP7_75t_SL   (clock level 2)
    eco_hold: func after: setup 11.596 ps, hold  ps, 0 endpoints below the margin, 4 swaps, 0 rejected

A session with the typical views and the filled database's parasitics found no register clock pin over 50 ps at the
typical corner (r17: two at 62.3 ps), so the tree fix holds on the routed layout; sign-off's clock check judges it
below. The sign-off run on 72b0520's database was stopped once the routed timing report had shown the misses (lock,
design, bench, coverage, crossings, equivalence and power had passed).

``make signoff`` at 5983c0a in the same build folder (03:24 UTC) then found every stage up to fill current by content
and ran the hold ECO, the GDS, the netlist and the whole sign-off run with our own checks.

The hold ECO (1 min 27 s to 3 min 50 s a session, 10.8 minutes in all) left no endpoint under 0.5 ps in any mode with
13 swaps, all on clock cells of gate copies of ``u_window.g_word[7]`` and ``[8]`` (the list, as the stage wrote it, is
``r18_eco_hold.txt``)::

    # eco_hold: func before: setup 11.596 ps, hold -2.063 ps, 15 endpoints below the 0.5 ps margin
    # eco_hold: func after: setup 11.596 ps, hold none under the margin, 0 endpoints below the margin, 10 swaps, 0 rejected
    # eco_hold: shift after: setup 360.263 ps, hold none under the margin, 0 endpoints below the margin, 3 swaps, 0 rejected

The whole sign-off run with our own checks beside it took 50 minutes with the ECO (03:24 to 04:14 UTC; sign-off's
routing check ended last at 2,334 s). Sign-off's verdict on stage ``final``::

    N/A   rebuilt      no [[rebuilt]] view is listed
    N/A   frozen       the configuration freezes nothing
    PASS  lock         2 of 2 items passed, 0 s
    PASS  size         2 of 2 items passed, 28 s
    PASS  structure    7 of 7 items passed, 37 s
    N/A   antenna      the kit has no antenna rules
    PASS  bench        17 of 17 items passed, 72 s
    PASS  design       14 of 14 items passed, 87 s
    PASS  coverage     3 of 3 items passed, 102 s
    PASS  equiv        6 of 6 items passed, 287 s
    PASS  lvs          7 of 7 items passed, 380 s
    PASS  grid         7 of 7 items passed, 497 s
    PASS  placement    4 of 4 items passed, 518 s
    PASS  crossings    16 of 16 items passed, 543 s
    PASS  rtl          6 of 6 items passed, 544 s
    PASS  gatesim      24 of 24 items passed, 738 s
    PASS  power        4 of 4 items passed, 1072 s
    PASS  drc          3 of 3 items passed, 1178 s
    PASS  macros       11 of 11 items passed, 1230 s
    PASS  mutants      2 of 2 items passed, 1264 s
    PASS  electrical   25 of 25 items passed, 1280 s
    PASS  parasitics   3 of 3 items passed, 1284 s
    PASS  corners      17 of 17 items passed, 1289 s
    PASS  slack        96 of 96 items passed, 1291 s
    PASS  ir           2 of 2 items passed, 1418 s
    PASS  constrained  33 of 33 items passed, 2121 s
    PASS  exceptions   3 of 3 items passed, 2121 s
    PASS  clocks       32 of 32 items passed, 2121 s
    PASS  sdc          40 of 40 items passed, 2122 s
    PASS  routing      6 of 6 items passed, 2334 s
    N/A   levels       no macro is a hardened block with a gds and no netlist
    PASS  goals        3 of 3 items passed, 0 s
    N/A   faults       no [[fault]] is listed for this run
    N/A   record       17 figures were written to runs/signoff.csv, not compared
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

Our own steps beside it: ``signoff steps: 11 passed, 0 failed`` (routed timing in every mode at both corners and its
bad cases, SLVT share 5.6% and its bad case, clock report, scan shift through every chain and its bad case, memory
BIST through the TAP on the routed netlist and its planted fault, four-state start). Figures from sign-off's report:

- slack: setup +11.596 ps (slow corner, functional and BIST modes, ``u_fir.taps[21]`` of ``g_fir[0]`` to ``sum[9]``
  of ``g_fir[1]``); hold +0.588 ps (fast corner, shift and capture), +0.764 ps functional; typical corner +103.8 ps
  setup, +6.6 ps hold.
- clocks: clock-pin slew at the typical corner at most 36.05 ps (r17: 62.3 ps); port skew within bounds at every
  corner (pixel clock 30.1 ps against 44.4 ps at the slow corner); 32 of 32 items.
- routing: no marker, no short, no open in 100,169 signal nets, 708,403 um of wire, 1,063,400 vias.
- DRC: no marker in the judged rules (258 rules run; 108,681 stock markers in rules that the kit's own cells break,
  not judged); LVS: no short, no open of 100,171 nets, every port labelled.
- power 115.9 mW on the workload at the slow corner (45.5 mW of it in the SRAMs), IR drop VDD 1.30% (8.2 mV) and VSS
  1.50% (9.5 mV) against 2.4%.
- electrical: no slew, capacitance or fanout miss; worst slew 0.298 ns against 0.32 at an SRAM clock buffer's input.

Our routed timing report (``make final-timing``) on the same database::

    mode func     corner slow worst setup slack    11.596 ps  TNS     0.000 ps  worst hold slack    11.488 ps
    mode func     corner fast worst setup slack   135.716 ps  TNS     0.000 ps  worst hold slack     0.764 ps
    mode shift    corner fast worst setup slack   549.066 ps  TNS     0.000 ps  worst hold slack     0.588 ps
    mode func     corner slow SRAM pins setup   216.849 ps  hold    51.503 ps
    mode func     corner fast SRAM pins setup   468.580 ps  hold     7.151 ps

The clock report (``make clock-report``) gives the pixel tree's registers 445.7 to 529.5 ps at the slow corner (spread
83.8 ps, r15: 92.8 ps) and the SRAM clock pins 490.7 to 592.1 ps.

What this run does not show: the database comes from two makes in one build folder (the stages up to fill at commit
72b0520 from an empty folder, the hold ECO and sign-off at 5983c0a), since the ECO's change came after routing had
run. The stages up to fill have the same inputs at both commits, so ``make signoff`` at 5983c0a from an empty folder
should give this database; that has not been run. The hold margin is thin (+0.59 ps at the fast corner), and the hold
slack at SRAM pins rests on the typical-only SRAM view.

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

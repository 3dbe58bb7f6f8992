RMSC physical implementation
============================

The block is one flat ASAP7 layout, built by ``make`` from the RTL with Yosys and OpenROAD. This page gives the
floorplan, the clock trees and the routing as the flow builds them, and the reasons for the less usual steps.

Floorplan
---------

The outline is a 2:1 rectangle of 336.6 x 168.3 um (56,650 um2), set at RTL freeze so that cells, taps and macros fill
54% of the core at placement. The first placement at that size (run r07) gave 53.9%. The ten line-buffer SRAMs stand in
one row along the north edge, in five pairs whose pin edges face a 12 um channel, and the two map SRAMs are stacked at
the east end of the row, 2.16 um apart (commit 843c56b; abutted up to run r15). Logic fills the area below the row. Pins sit on their interface's edge.

=================  ======  ====================================================
interface          edge    ports
=================  ======  ====================================================
pixel input        west    ``pix_clk``, ``pix_rst_n``, ``s_axis_*``
Bayer output       east    ``m_axis_*``
AHB-Lite           south   ``fab_clk``, ``fab_rst_n``, ``ahb_*``
test               south   ``tck``, ``trst_n``, ``tms``, ``tdi``, ``tdo``, ``tdo_en``, ``test_mode``, ``scan_*``
=================  ======  ====================================================

Signals route on M2 to M7 and clocks on M4 to M7. The grid has M1 and M2 rails, straps on M5 to M7, and wide M8 and M9
straps that carry power only and take it from bumps at a 50 um pitch.

Scan
----

Plain flops are swapped for scan flops at the floorplan, and 16 chains are stitched by place after global placement.
A lockup latch (``DLLx1``) sits wherever a chain changes clock domain. A synchronizer's first stage is chained straight
into its second stage, and the pair follows an ordinary flop of its own domain, so that no first stage takes SI from
another clock or drives ``scan_out``. Every chain ends on a run of TAP flops clocked by ``tck``, and the last of them
feeds no register of another clock, so ``scan_out`` carries no crossing in any mode. The stitch writes each chain's
length, latch count and parity to ``build/rmsc/reports/scan_chains.txt``.

Synthesis leaves out AO221, AO32, OA211, OA222 and OA33. Their pins leave the detailed router no clean M2 access, and
in run r08 they carried over half of the M2 markers that the router's first pass left. Synthesis maps every constant
to one tie cell, so placement gives each constant load a tie cell of its own beside it.

Clock trees
-----------

The tree builder alone treats every clock gate as the root of a tree of its own. In release 1.5 it built two levels
of ``BUFx12`` below each of 916 gate copies and hung the copies on the free tree about 76 ps ahead of their
registers, so tree buffers took two thirds of the clock power and most hold buffers sat on transfers between copies
(``runs/r20_r25_clock_tree.rst``). The flow builds the tree down to leaf clusters instead, with these steps around the
builder. Release 1.6 (run r26b) is built this way, with 1,119 gated and 290 free clusters, and its workload draws
12.2 mW of clock power against release 1.5's 28.2 mW.

Every register of the pixel and fabric trees is put in a cluster of at most 24 registers within 30 um, bisected by
place, and the cluster gets its own driver: a copy of its clock gate (``ICGx5``) or, for free registers, a ``BUFx5``.
The builder then builds one tree a clock to the drivers' clock pins, with the cluster nets skipped, no dummy loads and
a fanout limit of 8 in its own session. The limit matters: without it the builder hung 25 leaf buffers on one net of
its last level, and those branches came 100 ps late. Each driver is then swapped among the masters of its input load
to bring its registers to the median arrival. A swap drops the placement parasitics of the nets it touches, so each
master is judged by its change against the original master and the pass starts from a fresh estimate.

The fabric tree is delayed to the pixel tree's insertion delay. In test mode both trees hang on ``tck``, and a
fabric-to-pixel path in capture would otherwise need the whole difference of about 300 ps in hold buffers. The flow
adds ``BUFx4`` stages after the fabric clock mux until the two mean arrivals lie within 25 ps. The AHB ports lose
nothing, because their budgets count from the mean clock arrival.

SRAM clock pins hang on the register tree. They are taken off the clock net before the tree is built, since the
builder would put them on a macro tree of their own. Each SRAM then gets a ``BUFx8``, fed from the tree net nearest
its pin among those that feed cluster drivers or from one of the two nets above it, whichever puts the pin nearest
80 ps ahead of the collar. The buffer sits beside the driver of that net, because with the buffer at the pin the wire
loaded the tree and made the gate copies of ``u_window.g_word[8]`` 60 ps late (run r23).
``build/flow/reports/sram_clock.txt`` gives the lead that each SRAM got.

After the tree is built, a register that the builder's sink clustering gave to a leaf buffer more than 40 um away
moves to the nearest sibling leaf of the same parent net, if that one is at most three quarters as far (commit
72b0520). In run r17 two registers of the word gate's copy 1 sat 72 um from their leaf and 40 um from its sibling, and
the routed net gave them 62.3 ps of clock slew at the typical corner against 60; a stronger driver did not mend it,
since the wire sets the slew. A register or a cluster driver that the builder left on a net above the leaves, beside
leaf buffers, gets a leaf buffer of its own, because such a net spans much of the die and its far sinks see a slow
edge, and a cluster driver there clocks its registers a whole buffer early. The chains are then
reordered by clock leaf (``flow/scan_reorder.tcl``). Within every run of a chain on one clock, the flops are taken leaf
net by leaf net, nearest first, with the chain's flops, latches, run ends and synchronizer pairs kept. A shift path
between two flops on one leaf net needs no hold cell, while about half of those between leaf nets took one in run r09.
On r09's tree the reorder cut the shift paths between leaf nets from 9,803 to 2,930, and the hold cells of the tree
stage from 2,909 to 1,427.

Timing closure
--------------

The flow repairs at the slow corner for setup and at both corners for hold, with the flow's SDC, in which
``test_mode`` and ``scan_en`` are free so that shift paths get hold repair. The constraints are read again once the
tree is built, so that port budgets count from the registers' mean clock arrival. The flow's SDC sets the pixel and
AHB ports false against ``tck``: with ``test_mode`` free those ports also reach registers clocked by ``tck`` through
the muxes, a combination of no mode, which repair could not meet and which kept hold repair off the port registers.

The test modes' port budgets against ``tck`` and each mode's case analysis are not in the flow's SDC, so after the
tree and again after global routing hold is repaired once in each mode's own SDC, one session a mode
(``flow/hold_mode.tcl``), on a working copy of the stage's database. Capture leaves ``scan_en`` free, so its session
also repairs the path from ``scan_en`` to the SE pins of the scan flops and clock gates, and the routed timing report
prints that path's worst slack in capture at both corners. Hold repair may use the HB delay cells, which the
platform bars with the other small cells; they mend about three times as much hold slack a cell as ``BUFx2``. Setup is
repaired to a margin of 10 ps and hold to 10 ps. Before any repair, each of the reset synchronizer's two reset pins
gets a buffer of its own, and the nets from ``pix_rst_n`` to that split are kept from repair, so that the delay for
the synchronizer's removal check in the test modes goes on its own branch and not on the path to ``m_axis_tvalid``. Routed timing is reported for each
mode at each corner from parasitics extracted with the platform's rules, in one session a mode and corner
(``make final-timing``).

Routing, fill and the timing ECO
--------------------------------

Global routing leaves part of M2 and M3 free for pin access (adjustments of 0.50 and 0.40, 0.20 above), so that
vertical demand goes to M5 rather than M3, and repairs on its own parasitics. Slew repair there aims 20% under the
limit and runs again after each mode's hold repair, because routed nets came out up to 23% slower than their global
routes in run r09.

Detailed routing runs on 12 threads, pinned, in one session from the global route to ``routed.odb``
(``flow/route_steps.tcl``). The router's stock schedule follows its first pass with two more passes that route every
net of the die again. At about 19,000 markers after the first pass, spread over the whole logic area, each of those
took as long as the first (73 minutes or more), mostly on nets without a marker. The stage therefore runs the passes
one at a time (``detailed_route -single_step_dr`` and ``drt::step_dr``): the stock first pass, and then the stock
table's passes 3 to 64, which rip up the nets at markers only. It logs each pass's time and markers. In run r15 the
whole schedule ran in 81 minutes at 42.9 GB: pass 0 left 19,744 markers (21 minutes), pass 1 4,995 (34 minutes), pass
2 78 (19 minutes), pass 3 two, and the remaining passes took seconds each on the one marker that no route could mend
(between the abutted map SRAMs, since moved apart by the floorplan). With
``ROUTE_BUDGET_S`` set, no pass starts after that many seconds, and the database is written with the markers left and
the stage failed. The router keeps its markers in memory only. ``make route-continue`` goes on from a routed database
that a budget left with markers (``ROUTE_IN``, the previous run's marker report in ``ROUTE_MARKERS``, the next entry in
``ROUTE_FROM``): it removes the wires of every net that the report names, since otherwise the router stops on
DRT-1231 at their pins (runs r09 and r13), and runs one pass in rip-up mode INCR over the whole die to rebuild the
marker list before the schedule goes on. In run r13 that pass took 81 minutes at 12 threads and left 12,196 markers
against the 4,995 the database had, so a continuation buys one pass for the price of about two and the flow keeps
the stage in one session. Fill (``flow/fill.tcl``) then gives ``filled.odb``, and the routing-free hold ECO below
gives ``final.odb``. The router's first pass alone
(``make route_first``) with the same fill gives ``first.odb``, which sign-off and the hand-off views can judge while the
whole router has not run (``SIGNOFF_STAGE=first``). Fill uses the LVT and the SLVT fillers, since the placer fills
beside each threshold flavour with its own; antenna checks run, though ASAP7's technology LEF has no antenna rules.

The timing ECO (``make eco``) is a scripted stage on the routed and filled database. Parasitics are extracted in a
session of their own, since extraction drops the router's patches from the database in memory. One session repairs
setup and hold with the flow's SDC and then one session for each mode repairs hold with that mode's SDC, all at both
corners on those parasitics (no pin swaps, no buffer removal). Each legalizes its new and resized cells with every
other cell locked and deletes the wires of each net whose pins changed. A last session routes those nets again and
fills. ``SIGNOFF_STAGE=eco`` makes the final views, the timing reports and sign-off take the ECO's database in place
of the routed one.

An ECO that adds cells needs detailed routing again, and on this design the router's incremental first pass visits
every tile of the die (run r09), which costs more than an hour. A timing miss that a threshold flavour can mend is
therefore fixed without routing: ``flow/eco_swap.tcl`` gives each cell of a list (``flow/eco_swaps/NAME.txt``, one
line a cell with its old and new master and the reason) the other flavour's master, after checking that the two have
the same outline, pin shapes and routing-layer obstructions, since ASAP7's LVT and SLVT cells differ only in their
threshold implant. ``make build/rmsc/NAME_swap.odb`` writes the database and its DEF, and ``SIGNOFF_STAGE=NAME_swap``
judges it. ``make eco-swap-bad`` runs the script on a swap to another outline and on one to other pins, and it stops on
both. In runs r12 and r15 the same pixel-tree leaf buffer went to SLVT, which clocks its nine registers earlier and
mended a hold miss of -0.14 ps and -0.028 ps on a scan input (``flow/eco_swaps/r12.txt``, ``flow/eco_swaps/r15.txt``).

Since commit 8e52cc4 the same kind of swap is a flow stage, chosen by the script and not by hand. Routing took 5 to
10 ps of the 10 ps hold margin of repair on a few transfers between the register tree and the clock gate copies, and
left a miss of under 1 ps at the fast corner in runs r12, r15 and r17. The parasitics of ``filled.odb`` are extracted
once, and ``flow/eco_hold.tcl`` then runs one session a mode (func, bist, shift, capture) at both corners on a working
copy. For each endpoint under 0.5 ps of hold it tries first the capturing register's clock buffer to SLVT (the
register then captures earlier), then the SLVT cells on the data path from the endpoint back to LVT (the data then
arrives later). A swap stays only if the mode's hold deficit, the sum of what its endpoints lack of 0.5 ps, falls and
the mode's worst setup slack stays at 2 ps or above; otherwise it is undone. The swaps, in the list form of
``flow/eco_swaps``, and the endpoints left under the margin go to ``build/flow/reports/eco_hold_MODE.txt``. The
working copy becomes ``final.odb`` after the fourth session, and the routed timing report and sign-off then judge every
mode at both corners. On run r17's database it chose the one swap that had been chosen by hand for it.

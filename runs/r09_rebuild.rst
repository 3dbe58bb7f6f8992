Run r09: one rebuild with the fixes from run r08's diagnosis
============================================================

Run r08 ended in SIGNOFF FAIL with routing, DRC, LVS, slack, electrical, clocks, power and IR failing. Before r09 we
read r08's databases and reports for the cause of each class, put every fix we could justify into the scripts, and
rebuilt from synthesis, since the first fix changes the synthesized netlist. The RTL is unchanged (a87fefd).

Diagnosis on run r08
--------------------

Routing markers by cell. The router's first pass left 23,008 markers in its report. We mapped each M2 end-of-line,
short and spacing marker to the standard cell under it (12,500 of them fall inside a cell row) and counted them
against the number of cells of each master:

============  =======  ======  ==============
master        markers  cells   markers a cell
============  =======  ======  ==============
AO221x1       5,633    2,700   2.09
OA33x2        43       31      1.39
OA222x2       314      389     0.81
AO32x1        190      311     0.61
OA211x2       797      2,170   0.37
OA22x2        418      1,389   0.30
SDFHx1        2,010    16,766  0.12
AO21x1        850      5,742   0.15
XNOR2x2       178      11,922  0.01
============  =======  ======  ==============

Most markers sit two to four sites inside a cell, not at its edges, so they come from reaching the pins of a few
masters rather than from cells abutting. AO221x1 alone carried 45% of them. Synthesis now leaves out AO221, AO32,
OA211, OA222 and OA33 (``dont_use`` in ``flow/config.tcl``), and ABC maps the same logic onto other cells. The power
grid is the platform's below M6 (M5 straps every 5.4 um, the platform's pitch), so it was left as it is; the cut
spacing markers on V3 and V4 (406) are left to the router's repair passes.

Global routing demand. r08's global route used M2 to 39%, M3 to 32% and M5 to 8%. The adjustment on M2 rises from
0.45 to 0.50 and on M3 from 0.30 to 0.40 (``flow/route_layers.tcl``), so that vertical demand moves from M3 to M5.

Setup repair on paths of no mode. At the end of global routing the flow's SDC reported -344.2 ps and 390 failing
endpoints, all from pixel and AHB input ports into registers clocked by ``tck`` through the clock muxes::

    Startpoint: m_axis_tready (input port clocked by pix_clk)
    Endpoint: out_valid$_DFF_P_ (rising edge-triggered flip-flop clocked by tck)
                            -344.2   slack (VIOLATED)

These paths exist in no mode: in the functional and BIST modes the test arm of the muxes is cut, and in shift and
capture every port is timed against ``tck`` by those modes' own budgets. Repair spent the clock tree and global
routing stages on them (429 endpoints at -461 ps after the tree), and hold repair left the same port registers alone,
because any delay there broke their setup. The flow's SDC now sets them false with this reason
(``constraints/rmsc.sdc``, mode ``flow``).

Hold in the test modes. The flow's SDC holds the functional port budgets, so hold repair never saw the test modes'
budgets against ``tck``. After the flow's repair, the tree and global routing stages now repair hold once more in
each mode's own SDC, at both corners, one session a mode (``flow/hold_mode.tcl``); the ECO stage does the same on
extracted parasitics.

Hold buffers. The tree stage inserted 11,292 hold buffers (8,348 endpoints) of BUFx2, since the platform's
``dont_use`` bars the HB delay cells with the other small cells. A trial on r08's clock tree, repairing hold in the
flow's SDC with and without the HB cells for the same time, mended 30 ps of total negative hold slack a buffer with
them (497 buffers, -42.75 ns to -27.63 ns) and 11 ps a buffer without (465 buffers, to -37.73 ns). Hold repair now
frees HB1xp67 to HB4xp67.

Slew at the FIR tap registers. The 89 to 113 pins over the slew limit all sit on one net, ``_081442_``: a single
TIELOx1 drove 90 constant inputs (the low bits of FIR tap registers in two resampler columns, nine buffers and one
output mux input) across 76 fF of wire, because synthesis maps every constant to one tie cell. Placement now gives
each constant load a tie cell of its own beside it (``repair_tie_fanout``); on r08's stitched database that made 90
TIELO and 14 TIEHI cells.

Clock slew. The three clock pins over 60 ps at the typical corner are on ``clknet_5_20_0_pix_clock_regs``, a level-5
net of the pixel tree that drives four leaf buffers and, directly, the port registers ``cfg_inv_g[4]`` and
``done_pulse``. The tree stage now gives any register on a net that also drives leaf buffers a leaf buffer of its
own.

Chain ends. Every chain now ends on a run of TAP flops clocked by ``tck`` that feed no register of another clock, so
``scan_out`` carries no crossing in any mode and the configuration no longer needs its ``scan_out`` entry. On r08's
placement the stitch gave chains of 1,047 to 1,049 flops (0.19% apart) with one or two lockup latches each, and
``make check-scan`` passed.

Flow time. Where r08's stages spent their time:

- Global placement (19 minutes): its two timing-driven iterations each run the resizer's buffering over all 85,000
  driver pins (about 40 s per 8,400 pins).
- Clock tree (65 minutes) and global routing (41 minutes): repair on the paths of no mode above, and 11,292 hold
  buffers.
- Detailed routing (68 minutes for the first pass, 40 GB): the markers above; each of the router's first three passes
  reroutes every net.

Detailed routing now runs in two stages, each ending with a database: the first pass (``flow/route_first.tcl``), and
the rest of the router from that database (``flow/route.tcl``), whose first three passes then route only nets
without wires, as the router does when it finds routing in place.

Results up to global routing
----------------------------

The stages ran at commit 224b054 with the later fixes to placement (tie cells, e5e88d8 and its follow-up) and to the
tree (the leaf buffer for registers above the leaves); ``make`` took each stage's inputs by content. Synthesis gave
89,606 cells (12.1% SLVT), against 87,856 in r08, since the cells left out are mapped onto two or more others.
Placement reached 54% utilization (29,592 um2 of cells, taps and macros).

The scan stitch gave 16 chains of 1,047 to 1,049 flops (0.19% apart) with 22 lockup latches, every chain ending on a
TAP data-shift flop, and ``make check-scan`` passed.

The tree stage met setup to its margin in two minutes of repair (257 endpoints, -134.0 ps to +10.6 ps), where r08
had stopped at -350 ps. Hold repair found 8,755 endpoints and inserted 2,909 hold cells in 16 minutes, against
r08's 11,292 BUFx2::

    [INFO RSZ-0046] Found 8755 endpoints with hold violations.
    [INFO RSZ-0032] Inserted 2909 hold buffers.
    cts: worst setup slack 4.6 ps, worst hold slack 5.6 ps

Hold repair in each mode's own SDC then mended what the flow's SDC does not show:

=======  ================  ===============  ==============
mode     setup (ps)        hold before      hold after
=======  ================  ===============  ==============
func     4.6               3.5              10.0
bist     4.6               10.0             10.0
shift    414.4             -9.4             10.1
capture  360.9             -40.6            10.0
=======  ================  ===============  ==============

Global routing had no overflow (M2 41%, M3 37%, M4 23%, M5 9%, M6 15%, M7 0.4% of resources; 893 mm of wire). Its
repair met setup after five minutes (306 endpoints from -80.5 ps) and inserted 360 hold cells::

    global route: worst setup slack 8.4 ps, TNS 0.0 ps, worst hold slack 6.8 ps

Detailed routing, first pass: stopped by the machine
----------------------------------------------------

The first pass (``make route_first``, 12 threads) started at 03:49 and was killed by the kernel's out-of-memory
handler after 78 minutes, past 90% of the pass::

    Completing 90% with 9803 violations.
    elapsed time = 01:05:59, memory = 37915.29 (MB).
    Out of memory: Killed process 16929 (openroad.bin) total-vm:39904352kB, anon-rss:38953880kB
    route_first: 4700.48 s, 39227096 kB

The router had reached 39 GB, as in r08 (40.7 GB at 14 threads), and our own checks on the placed database (placed
timing, power and IR at 2.5 GB, sign-off's early check) and a CI trial in another checkout ran beside it on the 47 GB
machine. That was our mistake: nothing should run beside the router's first pass. No database was written. The pass
was started again at 05:15 from the same global-route database, with nothing else of ours beside it.

Up to the point where it stopped, the pass ran beside r08's at about the same speed and with fewer markers:

=========  ========================  ========================
progress   r08 markers (14 threads)  r09 markers (12 threads)
=========  ========================  ========================
30%        5,926                     4,135
60%        11,524                    7,616
80%        15,566                    9,803
90%        15,566                    9,803
=========  ========================  ========================

The pass reports markers in batches, so these are running counts, not the pass's result.

Started again at 05:15 with nothing else of ours beside it (``make -o build/rmsc/global_route.odb route_first``, commit
8a83f33; the SDC change since global routing selects no other path in the flow's mode), the pass ended after 73
minutes and wrote ``routed_first.odb``::

    [INFO DRT-0199]   Number of violations = 19140.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    206      0    263      0     14      0      0      0
    EOL                  0    582      0     96      0    103      0      7      0      0      0      0
    Metal Spacing      535    518      0   1267      0    460      0    149      0      0      0      0
    Recheck             20   4308      0   2399      0    455      0     59      0     22      0      2
    Short                0   1568     49    284     12    321     35    128      4     35      4      0
    eolKeepOut           0   4287      0    456      0    450      0     42      0      0      0      0
    [INFO DRT-0267] cpu time = 13:43:57, elapsed time = 01:13:21, memory = 36914.94 (MB), peak = 39458.49 (MB)
    route_first: 4840.13 s, 40405492 kB

=====================  =======  =======
first pass             r08      r09
=====================  =======  =======
markers                27,675   19,140
M2 end-of-line keep    10,470   4,287
M2 end-of-line         1,618    582
M2 shorts              1,977    1,568
M1 spacing             190      535
V3 and V4 cut spacing  406      469
wire (um)              720,799  708,165
=====================  =======  =======

Leaving the five masters out took 59% of the M2 end-of-line keep-out markers away, and the whole count fell by 31%.
M1 spacing rose from 190 to 535 and cut spacing on V3 and V4 next to the M5 straps' via stacks stayed at about 450;
neither has been looked into yet. The rest of the router (``make route``), its ECO and sign-off did not run in this
session. The router's memory grows
with its progress rather than its threads (14 GB at 10%, 26 GB at 20%, 31 GB at 30%, 38 GB at 90%), so fewer threads
would not bring its peak much below 35 GB; the route stages must run alone on this machine.

Own checks on r09's placed database
-----------------------------------

Run at commit 5a62f90 on r09's placed database:

- Placed timing (flow SDC's four modes, ``make timing``): setup -31.7 ps in func and bist, +403.5 ps in shift and
  capture; hold +32.3 and +15.6 ps.
- Static IR drop at 1.25 times peak (``make ir``, every signal toggling in a fifth of its cycles): VDD 0.90%, VSS
  1.24% (limit 3%).
- Floorplan check: 67 of 68 items pass; utilization 54.3% against the 54% from which the outline was frozen, now an
  open item of the pending list (``floorplan_utilization``).
- Sign-off's early check (lock, placement, exceptions, constrained, sdc) first failed on one exception that matched
  no path: the functional modes' bound from the functional clocks to ``scan_out``, which the new stitch left without
  a path. With that bound and its flow-mode counterpart removed (commit 8a83f33), all five passed. The flow's SDC
  selects the same paths as before, so the stages that r09 ran are unchanged by it; ``make`` sees a new stamp,
  though, and a later session resumes r09's databases with ``make -o build/rmsc/global_route.odb route_first``.
- Scan chains on the stitched database (``make check-scan``): 16 chains, 1,047 to 1,049 flops, every flop on a chain.

Detailed routing, the rest of the router: stopped on a pin without access point
-------------------------------------------------------------------------------

The rest of the router (``make -o build/rmsc/routed_first.odb route``, commit 5bee1fd, 12 threads) started at 07:22
from the first pass's database. Its first pass ran in the router's incremental mode, since every net had wires, and
after 31 minutes the router stopped at the end of its first batch of workers::

    [INFO DRT-0195] Start 0th optimization iteration.
    [ERROR DRT-1231] Pin u_line_buffer.write_limit\[12\]$_DFFE_PP_/D does not have access point
        Completing 20% with 0 violations.
        elapsed time = 00:19:17, memory = 33669.01 (MB).
    Error: route.tcl, 10 DRT-1231
    route: 1868.04 s, 40348008 kB

The pin's net, ``_017442_``, had wires (every one of the 103,016 nets with two or more pins had), and the first
pass's marker report names it in five markers with its neighbour ``_008466_`` (M2 spacing and end-of-line keep-out at
119.74, 26.03 um). In the incremental mode the router rips up nets with markers; a worker adds a pin's access points
only where they lie inside its own box and stops when none does, which the first pass, routing the net from its
guide, did not meet. The router ran 19 minutes to 20% of the pass at 33.7 GB, where the first pass had taken 26 GB,
so the incremental mode saved neither time nor memory here.

``flow/route.tcl`` now removes, before the router starts, the wires of every net that the first pass's marker report
names (7,959 nets of the 19,140 markers), so that its first pass routes them afresh from their guides as the first
stage did; the Makefile runs the stage again, up to four times, with the nets of any pin that a DRT-1231 line names
added to the list, keeping each stopped attempt's log as ``route_attemptN.log``. The stopped start's own log was
overwritten by the next start; the lines above were read from it before. The stage started again at 08:04 with these
changes; a swap file of 16 GB was added to the machine beforehand (not part of the repository), so
that a peak over the 47 GB would slow the router rather than end it.


The second start ran the router's first pass over the whole die again, in 77 minutes at 40.5 GB, and ended with more
markers than the first stage had left::

    route: 19140 first-pass markers name 7961 nets
    route: wires of 7959 nets removed before routing
    [INFO DRT-0199]   Number of violations = 22723.
    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6     M7
    CutSpcTbl            0      0      0      0    212      0    257      0     14      0      0      0
    EOL                  0    565      0    101      0    105      0      9      0      0      0      0
    Metal Spacing     1775   2525      0   1237      0    459      0    147      0      0      0      0
    Recheck             21   4455      0   2534      0    528      0     66      0     23      0      2
    Short                0   1676     51    337     14    331     32    128      4     35      4      0
    eolKeepOut           0   4089      0    487      0    455      0     45      0      0      0      0
    [INFO DRT-0267] cpu time = 14:51:55, elapsed time = 01:17:21, memory = 37562.49 (MB), peak = 40534.34 (MB)

No DRT-1231 came. M1 and M2 spacing rose (535 to 1,775 and 518 to 2,525): the 7,959 nets were routed again around
wires that the first stage had laid for the others, where the first stage had routed all of them together. The
router's incremental first pass visits every worker of the die as a full pass does, so resuming from the first
stage's database saved nothing here (77 against 73 minutes). We stopped the router at the start of its second pass
(09:30), since its remaining passes (r08's second pass had reached 40% after 42 minutes) could not end, and sign-off
run after them, inside this session's time, and the router writes no database before its end.

What this leaves. A database after the first pass does not make the router restartable on this design: a start from
it costs a whole pass and leaves more markers. The router's passes at 89,606 cells take 70 to 100 minutes each at 12
threads and about 40 GB, so the whole router needs one uninterrupted session of several hours, and its time must come
down at its cause (the markers of the first pass, about 12,000 of them real, spread over the whole logic area rather
than in hot spots; see the next section) before a whole ``make signoff`` fits in the six hours aimed at.

Where the first pass's markers lie
----------------------------------

To find the cause of the router's time we binned the first pass's markers (without the 7,265 recheck regions) and the
cells of ``routed_first.odb`` (without taps) into 10 x 10 um bins of the logic area (399 bins holding cells,
16,559 um2 of cells, 0.415 of the bins' area on average):

===================  =====  ==============  ================
cell area in a bin   bins   signal pins     markers a bin
===================  =====  ==============  ================
0.10 to 0.20         72     2.3 to 4.9/um2  7 to 9
0.25 to 0.35         67     5.3 to 7.7/um2  11 to 22
0.40                 25     9.0/um2         30
0.45 to 0.55         179    10.9 to 11.3    37 to 43
0.60 to 0.90         50     10.3 to 11.1    38 to 59
===================  =====  ==============  ================

Markers follow the density of signal pins (correlation 0.66 over the bins) and level off at about 40 a bin above
10 pins per um2. Global placement at a target density of 0.60 packs half of the logic bins at 0.45 and more while the
die's edges and corners stay nearly empty (``doc/placed.png``). Spread evenly, every bin would hold about 0.415 of
cells and, by the table, carry some 30 to 35 markers: 12,000 to 14,000 in the 399 bins against the 11,875 counted
here. Markers rise with density about as fast below 0.45 as the sparse bins would gain, so a lower placement density
alone does not promise fewer markers; we have not tried it. What the table does show is that the count follows the
signal pins, about 11 a um2 at 0.45 of cell area whatever the spread, so the cell count (89,606 against the planned
50,000) is the larger cause. The table comes from ``scripts/marker_density.tcl`` (the cell list of ``routed_first.odb``) and
``scripts/marker_density.py`` over that list and ``build/flow/reports/route_first_drc.rpt``; the script stops on a
report without markers.

Rebuild and sign-off on the first pass
--------------------------------------

The session's machine was replaced, and r09's build folder with it. r09 was rebuilt from an empty build folder at
commit 7b99c13 and repeated its figures exactly (see the stage times in ``runs.rst``), up to the same 19,140 markers
after the router's first pass. Since the rest of the router cannot end inside one session, the first pass with fill
(stage ``first``, ``flow/first_fill.tcl``) went through the whole sign-off run and our own checks
(``RECORD=1 make SIGNOFF_STAGE=first signoff``, started at commit a1efdc8), and the hand-off views were built from it.

Sign-off's slack check and our routed timing report agree. One endpoint misses setup::

    fail output_setup/func/SS: -0.02994 ns (at least 0), pix_rst_n to m_axis_tvalid; 1 of 72 endpoints miss
    fail output_setup/bist/SS: -0.02994 ns (at least 0), pix_rst_n to m_axis_tvalid; 1 of 72 endpoints miss

     1    2.8   54.2   97.2  104.1 v hold18258/Y (HB4xp67_ASAP7_75t_L)
     1    6.1   24.8   42.6  146.7 v hold17799/Y (BUFx4_ASAP7_75t_SL)
     ...
                             -29.9   slack (VIOLATED)

Hold repair put 140 ps of delay cells on ``pix_rst_n`` ahead of the point where it splits between the reset
synchronizer and the gates of the two handshake outputs, so the output bound pays for the synchronizer's removal
margin. The fix belongs in the ECO stage (delay on the synchronizer's branch alone), which has not run.

Our routed timing report first printed the SRAM pins' slacks 10^12 too large (``get_property`` of a path end gives ps,
not seconds); the sign was right, so the check was not affected. ``flow/final_timing.tcl`` was mended (commit
d08766e) and the report run again on the same database.

=============================  ===========================  ===========================
sign-off item                  r08 (routed, first pass)     r09 (first pass with fill)
=============================  ===========================  ===========================
verdict                        FAIL, 20 checks passed       FAIL, 22 checks passed (clocks failed on its stale pending row alone)
setup, slow corner             -6.1 ps (2 FIR paths)        -29.9 ps (pix_rst_n bound)
hold, every mode               -55.9 ps                     met (worst +1.1 ps, fast)
removal, shift and capture     -32.0 ps                     met
slew                           0.62 ns on 89 to 113 pins    0.395 ns on 23 to 27 pins
clock-pin slew (typical)       85 ps on 3 pins              within 60 ps on every pin
router markers                 27,675                       19,140
sign-off routing markers       18,658                       10,793
DRC markers (judged rules)     253 in 8 rules               265 in 12 rules
LVS shorts                     1,689                        1,439
power, IR drop                 stopped on configuration     pass, VDD 1.45%, VSS 1.62%
SRAM pins, every mode          not reported                 met (setup +101.7, hold +4.3 ps)
=============================  ===========================  ===========================

The slew misses are new in kind: the worst pins are ``place6357/A`` and the enable of
``u_window.g_word[6].u_transport_gate.u_icg_copy7``, not the tie-cell net of r08. They have not been traced, and the
DRC markers have not been compared with the router's marker map.

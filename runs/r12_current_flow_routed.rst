Run r12: the current flow's tree and global routing, routed, a threshold-flavour ECO, and sign-off
===================================================================================================

Run r11 put three fixes into the tree and global routing stages (the scan reorder by clock leaf, the reset
synchronizer's own branch, the slew margin) and ran them once on r09's placement (r11b), but no routed database of
them existed. Run r12 took r11b's global routing through the stepped router to the end of its second pass, filled it
(stage ``r12``), ran the whole sign-off run and our own checks on it, fixed the one timing miss left by a routing-free
ECO (stage ``r12_swap``), and judged that database's timing with sign-off. Beside the router, r12b tried a global
placement without timing-driven iterations. Nothing in r12 changed the RTL or the constraints.

What the database is
--------------------

Synthesis, floorplan, power grid, global placement, scan stitch and placement are run r09's (rebuilt at commit
7b99c13 from an empty build folder); none of their scripts has changed since, and a clean clone at 206241c gave the
same 89,606 cells. The tree stage and global routing are r11b's: the flow of commit ad27ba7 (the same scripts as at
206241c) on three threads in place of eight, beside r11's router. The router, the fill, the GDS and sign-off are of
commit 206241c (``flow/route_steps.tcl`` with ``ROUTE_BUDGET_S=9500``, 12 threads), and the ECO of commit c02e24f. The
whole flow of one commit has still not run from an empty build folder (pending ``flow_unbuilt``); r12 is the current
flow's stages on r09's placement.

Router
------

::

    route: set-up (pin access, track assignment) 414 s
    route: pass 0 (7 0 3 8 0 8 0.95 1 1) 4071 s, 19744 markers, 38.2 GB peak
    route: pass 1 (7 0 8 8 32 16 0.95 0 0) 6059 s, 4995 markers, 41.2 GB peak
    route: budget of 9500 s spent after pass 1 (10544 s); no further pass
    route: 2 passes, 4995 markers, 10549 s in all; wrote /var/cache/rmsc-scratch/r12/build/routed_steps.odb

The budget ended the router after its second pass, as planned, so that fill and the whole sign-off run fitted into
the session. The tree stage's changes took 2,589 hold cells out (100,253 cells after global routing against
102,772), but the markers did not fall with them: 19,744 after pass 0 against r11's 19,140, and 4,995 after
pass 1 against 4,816. Pass 1 took 101 minutes against 123. The markers are spread as before, mostly M2 shorts (1,232)
and M2 end-of-line keep-out (765)::

    Viol/Layer          M1     M2     V2     M3     V3     M4     V4     M5     V5     M6     V6
    Corner Spacing       0      0      0      2      0      1      0      0      0      0      0
    CutSpcTbl            0      0      0      0    138      0    116      0     15      0      1
    EOL                  0    125      0     18      0     26      0      3      0      2      0
    Metal Spacing      139    127      0    282      0    323      0    133      0     16      0
    Recheck              5    169      0    164      0     34      0      1      0      0      0
    Short                0   1232     54    229     15    258      5    125      0      9      0
    eolKeepOut           0    765      0    121      0    276      0     60      0      6      0

In r09's first pass, markers per square micron of cell area were the same in bins of 40% and of 80% placement
density (0.55 to 0.73 a square micron): local density does not drive them, so spreading the cells would not remove them.

Sign-off on the routed database (stage r12)
-------------------------------------------

``RECORD=1 make SIGNOFF_STAGE=r12 signoff`` (commit 206241c, started 01:52)::

    SIGNOFF FAIL rmsc (not signed off): 23 passed; failed: electrical; open: routing, drc, lvs, slack; not
    applicable: frozen, antenna, rebuilt, levels, faults, record

=============================  ===========================  ===========================
sign-off item                  r11 (r09's layout)           r12 (current flow's tree)
=============================  ===========================  ===========================
verdict                        OPEN, 23 passed              FAIL, 23 passed (electrical
                                                            on its stale pending row)
router markers                 4,816                        4,995
sign-off routing markers       3,800 in 30 rules            4,023 in 30 rules
DRC markers (judged rules)     139 in 11 rules              110 in 9 rules
LVS shorts                     1,137                        1,208
setup, slow corner             -29.1 ps (pix_rst_n bound)   +9.5 ps
hold, fast corner              -0.9 ps on two TAP inputs    -0.14 ps on one scan input
slew, capacitance, fanout      24 to 34 slew misses         met
clocks                         32 of 32                     32 of 32
IR drop, VDD and VSS           1.45%, 1.62%                 1.36%, 1.53%
workload power, slow corner    115.9 mW                     115.7 mW
placed cells (sign-off)       102,829                      100,300
=============================  ===========================  ===========================

Our own checks on the same database: scan shift through all 16 chains passes, and fails on chain 3 alone with chain 3
cut; BIST passes on all twelve SRAMs and locates the planted fault; SLVT 5.6%; the clock report and four-state pass.
The routed timing report fails on the one hold miss below and passes everything else::

    mode func     corner slow worst setup slack      9.5 ps  TNS       0.0 ps  worst hold slack     19.9 ps
    mode shift    corner fast worst setup slack    543.1 ps  TNS       0.0 ps  worst hold slack     -0.1 ps
    mode capture  corner fast worst setup slack    549.4 ps  TNS       0.0 ps  worst hold slack     -0.1 ps

The three fixes did what they were for. The bound from ``pix_rst_n`` to ``m_axis_tvalid`` (-29.1 ps in r11) met,
and the worst setup slack is +9.5 ps at the slow corner. Sign-off's electrical check found no slew, capacitance or
fanout miss (r11: 24 to 34 pins over the limit); it failed only on its pending row ``rmsc:electrical``, which no
longer covered a failure, and that row made the verdict FAIL rather than OPEN. The hold misses of r11 on the TAP
data register are gone; one new one came:

- hold, fast corner: -0.14 ps in shift and capture, -0.002 ps in the functional and BIST modes, on the scan input of
  ``lb_rdata[459]``, from ``u_resampler.filtered[2]``. The launch flop sits behind a clock gate copy (clock at
  266.3 ps), the capture flop on a leaf of the pixel register tree (311.6 ps), and routing used up the 10 ps margin
  that hold repair had left.

Threshold-flavour ECO (stage r12_swap)
--------------------------------------

An ECO that adds a hold cell must route again, and on this design the router's incremental first pass visits every
tile of the die (run r09), so it would cost more than an hour. A swap between ASAP7's LVT and SLVT variants of a cell
changes no wire, since the two share their layout except for the threshold implant. ``flow/eco_swap.tcl`` takes a
list of swaps (``flow/eco_swaps/r12.txt``), checks for each that the old and the new master have the same outline, pin
shapes and routing-layer obstructions, swaps, checks placement and the supply connections, and writes the database
(``make build/rmsc/r12_swap.odb``). ``make eco-swap-bad`` runs it on a swap to another outline and on one to other
pins, and it stops on both.

Swapping the capture flop to SLVT made the miss worse (-2.74 ps), since its clock-to-output and hold time change with
it. Swapping the capture leaf's clock buffer, ``clkbuf_leaf_271_pix_clock_regs`` (BUFx8, nine registers), to SLVT
clocks them earlier; in one timing session per mode and corner on r12's extracted parasitics the worst setup slack of
every mode stayed where it was and the worst hold slack became +0.04 ps. On the swapped database the routed timing
report passes (``make SIGNOFF_STAGE=r12_swap final-timing``)::

    mode func     corner slow worst setup slack      9.5 ps  TNS       0.0 ps  worst hold slack     20.5 ps
    mode func     corner fast worst setup slack    139.2 ps  TNS       0.0 ps  worst hold slack      0.0 ps
    mode shift    corner fast worst setup slack    543.1 ps  TNS       0.0 ps  worst hold slack      0.0 ps
    PASS final timing: 16 figures, none negative

The worst hold slack left, +0.04 ps, is at an SRAM address pin (``u_lb5.u_ram/addr_in[1]``, fast corner), whose
Liberty view is typical only. Sign-off's timing group on ``r12_swap``
(``signoff run signoff/rmsc.toml -D stage=r12_swap --only timing``) passed every slack item (96 of 96) and every
electrical item, and its clock, SDC, exception and constraint checks passed; each of the slack and electrical checks
failed only on its pending row, which no longer covered a failure. With both
rows taken out of the pending list, ``--only slack,electrical,clocks`` on the same database gave::

    PASS  electrical   25 of 25 items passed, 1419 s
    PASS  slack        96 of 96 items passed, 1424 s
    PASS  clocks       32 of 32 items passed, 2866 s
    figures: period_ns=0.88888 setup_slack_ns=0.00948 hold_slack_ns=4.4e-05
    SIGNOFF PARTIAL rmsc (not signed off): 3 passed; not run: lock, design, bench, ...

Sign-off's other checks were not run again on ``r12_swap``. We expect the same results as on ``r12``, since the swap
changes one cell's threshold implant and nothing else that the routing, DRC, LVS, power or function checks read but
the cell's name and Liberty view; that is reasoned, not checked by a run.

The hand-off views were built from ``r12_swap`` and read back (``make SIGNOFF_STAGE=r12_swap handoff``: every mode
and corner's standalone SDC gives the block's own slacks, and the LEF and Liberty wrapper times), and
``handoff-check-bad`` failed each read-back on its damaged view. The layout picture is of ``r12_swap``.

Global placement without timing-driven iterations (r12b)
--------------------------------------------------------

Global placement takes 22 to 26 of the flow's minutes and most of CI's, nearly all of it in the single-threaded
rebuffering of its first timing-driven iteration (run r11). Run r12b judged a placement without timing-driven
iterations at the tree stage: the placer's plain result on r09's power-grid database from run r11's profile (141 s
on three threads), then the scan stitch, placement and the tree stage of the flow at commit 206241c, on three threads
beside r12's router.

=========================================  ======================  ======================
                                           r11b (timing-driven)    r12b (plain)
=========================================  ======================  ======================
global placement, three threads            1,575 s                 141 s
placement: buffers from slew repair        54 in 26 nets (r09)     1,964 in 577 nets
placement: cell area, utilization          29,592 um2, 54% (r09)   29,841 um2, 55%
tree stage, setup before repair            -118.7 ps               -677.1 ps, 1,157 endpoints
tree stage, setup after repair             +10.3 ps                -137.5 ps, 813 endpoints
=========================================  ======================  ======================

The tree stage's setup repair stopped with ``RSZ-0062`` (unable to repair all setup violations) on
``u_lb0.group_index_reg[5][0]``, 148 ps short of the margin where the timing-driven placement reached it. We stopped
the trial there, in the stage's hold repair, 40 minutes after it began. The timing-driven iterations stay in the flow:
without them the tree stage cannot meet setup, so the placer's saving would not survive the next stage.

What was not run
----------------

The rest of the router after pass 1; a whole sign-off run on ``r12_swap``; the flow from an empty build folder at one
commit. r12's tree and global routing ran on three threads, where the flow pins eight.

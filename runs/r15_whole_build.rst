Run r15: the whole flow from an empty build folder, the router to its schedule's end, and sign-off
==================================================================================================

Run r14 had shown that the new machine runs the stages to global routing two to four times faster than the earlier
one. Run r15 asked whether the whole router, and with it one ``make signoff`` from an empty build folder, now fits
into a session. It ran the flow of commit 0bf85e5 from an empty build folder (``build/`` a link to an empty folder
under ``/var/cache``), in two commands of one script, from 17:31 UTC::

    make build/rmsc/global_route.odb
    make ROUTE_BUDGET_S=10000 build/rmsc/routed.odb
    RECORD=1 make signoff

The router's stage fails when its schedule ends with markers; the database is written first, so the third command
went on from it with fill, the GDS, the netlist, sign-off and our own checks. Nothing in r15 changed the RTL, the
constraints or a script.

Stages to global routing
------------------------

The same figures as r14 and r11b, at the same stage times within a few percent: 89,606 synthesized cells,
+10.3 ps setup after the tree's repair, 100,253 cells and +10.0 ps after global routing (``build/flow/logs/*.time``)::

    synth: 181.95 s, 627228 kB
    floorplan: 11.03 s          pdn: 7.08 s
    global_place: 838.49 s, 1149716 kB
    scan: 1.66 s                place: 108.38 s, 2560160 kB
    cts: 687.99 s, 3601308 kB   (mode hold passes 40 to 83 s)
    global_route: 698.49 s, 4837920 kB   (mode hold passes 92 to 156 s)

Global routing ended at 18:27, 56 minutes after the start.

Router
------

``flow/route_steps.tcl``, 12 threads, the stepped schedule (the stock pass 0, then the stock table's passes 3 to
64)::

    route: set-up (pin access, track assignment) 138 s
    route: pass 0 (7 0 3 8 0 8 0.95 1 1) 1286 s, 19744 markers, 38.0 GB peak
    route: pass 1 (7 0 8 8 32 16 0.95 0 0) 2052 s, 4995 markers, 40.9 GB peak
    route: pass 2 (7 -1 8 8 32 16 0.95 0 0) 1124 s, 78 markers, 40.9 GB peak
    route: pass 3 (7 -2 8 8 32 16 0.95 0 0) 109 s, 2 markers, 40.9 GB peak
    route: pass 4 (7 -3 8 8 32 16 0.95 0 0) 1 s, 2 markers, 40.9 GB peak
    route: pass 5 (7 -4 8 8 32 16 0.95 0 0) 16 s, 1 markers, 40.9 GB peak
    ...
    route: pass 62 (7 -6 64 512 512 800 0.999 0 0) 0 s, 1 markers, 40.9 GB peak
    route: 63 passes, 1 markers, 4861 s in all; wrote build/rmsc/routed.odb
    Error: route_steps.tcl, 200 route: schedule ended with 1 markers

Passes 0 and 1 ended with exactly r12's markers (19,744 and 4,995), in 1,286 s and 2,052 s against 4,071 s and
6,059 s on the earlier machine. The third pass, which r12's budget had cut off, took the markers from 4,995 to 78, and
the fourth to 2: the router converges once it is let run. The whole stage took 4,870 s (81 minutes) at 42.9 GB peak
(``route.time``; the router's own figure is 40.9 GB).

The one marker left
~~~~~~~~~~~~~~~~~~~

From the router's report (``build/flow/reports/route_drc.rpt``)::

    violation type: Metal Spacing
        srcs: inst:u_map1.u_ram net:u_map0.ram_rdata\[0\]
        bbox = (326.0620, 123.8400) - (326.0860, 123.8880) on Layer M4

The floorplan stacked the two map SRAMs without a gap: ``u_map1`` from 81.84 to 123.84 um and ``u_map0`` from 123.84
to 165.84 um. The map SRAM's first pin, ``rd_out[0]``, is an M4 rectangle 0.048 um above the macro's south edge
(``RECT 0.000 0.048 0.024 0.072`` in its LEF), and the lower macro's M4 obstruction covers its whole outline, so the pin
shape lies 0.048 um from a wide M4 shape where the technology's spacing table asks 0.072 um. No route can mend a
spacing between a pin and a neighbour's obstruction, which is why 60 passes left it. Every earlier routed run had the
same stacking; their marker reports are not on this machine and were not searched for it.

Fix (commit 843c56b): ``flow/floorplan.tcl`` places the lower map SRAM a macro halo, rounded up to whole rows
(2.16 um), below the upper one. The upper one stays on the north edge, and the floorplan check's rule that the map
SRAMs are stacked (same x, no overlap) holds. Run r16 builds it.

Sign-off (stage ``final``)
--------------------------

``RECORD=1 make signoff`` from 19:48; sign-off itself from 19:51 to 20:26 (``build/signoff/rmsc_final/``)::

    OPEN  routing      5 of 6 items passed, 2113 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_map1.u_ram and
            u_map0.ram_rdata[0] at 326.074 123.864 um [open: run r12 ...]
    FAIL  lvs          7 of 8 items passed, 610 s
            fail pending/*: nothing fails under the pending row rmsc:lvs: remove the row
    FAIL  drc          3 of 4 items passed, 1003 s
            fail pending/*: nothing fails under the pending row rmsc:drc: remove the row
            note: the deck ran on 116 of the die's 578 windows; --seed draws others
    FAIL  slack        94 of 96 items passed, 1034 s
            fail hold/shift/FF: -2.8e-05 ns (at least 0), u_resampler.filtered[2]$_DFF_P_/QN to
            lb_rdata[459]$_DFFE_PP_/SI; 1 of 35866 endpoints miss, by 2.8e-05 ns in all
            fail hold/capture/FF: the same path
    PASS  electrical   25 of 25    PASS  clocks 32 of 32    PASS  power 4 of 4    PASS  ir 2 of 2
    figures: ... setup_slack_ns=0.010133 hold_slack_ns=-2.8e-05 ... power_mw=115.71 wire_length_um=7.1573e+05
    SIGNOFF FAIL rmsc (not signed off): 24 passed; failed: drc, lvs, slack; open: routing; not applicable: frozen,
    antenna, rebuilt, levels, faults, record

Sign-off's routing check found the router's one marker and nothing else. The GDS is clean in LVS (no short, no open)
and in every judged DRC rule on the windows that the deck ran; both checks failed only on their pending rows from
r12, which no longer covered a failure (removed in commit 5edaca6). Setup is met at +10.1 ps, the electrical rules and
all 32 clock items pass, and the one miss is hold, below.

Our own checks on the same database, run by ``scripts/signoff.sh`` beside sign-off, all passed: routed timing in
every mode at both corners (172 s), SLVT 5.6%, the clock report, scan shift through all 16 chains and its bad case
(chain 3 cut), memory BIST on the routed netlist and its planted fault, and the four-state start. The routed timing
report printed one decimal::

    mode shift    corner fast worst setup slack    543.3 ps  TNS       0.0 ps  worst hold slack     -0.0 ps
    mode capture  corner fast worst setup slack    548.8 ps  TNS       0.0 ps  worst hold slack     -0.0 ps

Sign-off found the hold miss behind that ``-0.0``: -0.028 ps at the fast corner in shift and capture, on the scan
input of ``lb_rdata[459]`` from ``u_resampler.filtered[2]``, the same path as r12's -0.14 ps. The launch flop sits
behind the clock gate copy ``u_resampler.u_gate.u_icg_copy116`` (clock at 266.4 ps), the capture flop on the leaf
``clkbuf_leaf_271_pix_clock_regs`` of the pixel register tree (311.6 ps), and the data path is the flop's own 46 ps.
Our check had passed the rounded figure. Since commit 5edaca6 the summary prints three decimals, the check takes any
figure printed with a minus sign as negative, and ``make final-timing-bad`` runs r15's summary as a second bad case
(two failures found, as it must).

The hold repair after global routing had left +10.2 ps in shift at the fast corner on the flow's estimate; routing and
extraction used all of it on this path, as in r12. r12 closed it with the routing-free swap of the capture leaf's
clock buffer to SLVT (``flow/eco_swaps/r12.txt``).

Time
----

``make signoff`` whole, from an empty build folder: 56 minutes to global routing with its mode passes, 81 minutes of
detailed routing, 3 minutes of fill, GDS and netlist, and 38 minutes of sign-off with our own checks beside it (19:48
to 20:26), in all 2 h 55 min against an aim of 6 hours.

Threshold-flavour ECO and sign-off on it (stage r15_swap)
---------------------------------------------------------

``flow/eco_swaps/r15.txt`` (commit 2ad2904) swaps the capture leaf's clock buffer ``clkbuf_leaf_271_pix_clock_regs``
from BUFx8 LVT to BUFx8 SLVT, which has the same layout, as r12's list did for the same path. ``build/rmsc/r15.odb`` is
a copy of r15's ``final.odb``, and ``RECORD=1 make SIGNOFF_STAGE=r15_swap signoff`` made the swapped database
(``eco_swap: 1 cells swapped``, 179 s), its GDS and netlist, and ran the whole sign-off run and our own checks on it,
from 20:44 to 21:24 UTC (sign-off 2,225 s; figures in ``runs/signoff.csv``)::

    PASS  lvs          7 of 7 items passed, 728 s
    PASS  drc          3 of 3 items passed, 1168 s
    PASS  electrical   25 of 25 items passed, 1187 s
    PASS  slack        96 of 96 items passed, 1191 s
    PASS  clocks       32 of 32 items passed, 1870 s
    OPEN  routing      5 of 6 items passed, 2225 s
            fail rules/Metal_Spacing/M4: 1 in .../routing/violations.txt: inst:u_map1.u_ram and
            u_map0.ram_rdata[0] at 326.074 123.864 um [open: run r15 ...]
    figures: ... setup_slack_ns=0.010133 hold_slack_ns=0.000133 ... power_mw=115.71 ...
    SIGNOFF OPEN rmsc (not signed off): 27 passed; open: routing; not applicable: frozen, antenna, rebuilt, levels,
    faults, record

Every check passes but routing, which fails on the one marker between the map SRAMs and is open on its pending row.
Our routed timing summary, now in three decimals, passes with every figure positive; the worst hold slack is
+0.133 ps at the fast corner, at an SRAM input in the functional and BIST modes, and +0.134 ps in shift and capture::

    mode func     corner slow worst setup slack    10.133 ps  TNS     0.000 ps  worst hold slack    22.139 ps
    mode func     corner fast worst setup slack   139.210 ps  TNS     0.000 ps  worst hold slack     0.133 ps
    mode shift    corner fast worst setup slack   543.261 ps  TNS     0.000 ps  worst hold slack     0.134 ps
    mode capture  corner fast worst setup slack   548.758 ps  TNS     0.000 ps  worst hold slack     0.134 ps

The other own checks passed as on ``final`` (SLVT 5.6%, clock report, scan shift and its bad case, BIST and its planted
fault, four-state). The hand-off views were built from ``r15_swap`` and read back (``make SIGNOFF_STAGE=r15_swap
handoff``, every view passed its read-back), and ``make SIGNOFF_STAGE=r15_swap handoff-check-bad`` saw each of its six
read-backs fail on its damaged view (LEF pin, Liberty arcs, SDC budget, SDC object, netlist supply, GDS label).

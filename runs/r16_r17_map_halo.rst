Runs r16 and r17: the map SRAMs a halo apart
=============================================

Run r15's router left one marker, an M4 spacing between the upper map SRAM's pin ``rd_out[0]`` and the obstruction
of the lower map SRAM abutted below it (``r15_whole_build.rst``). Commit 843c56b places the lower map SRAM a macro
halo, rounded up to whole rows (2.16 um), below the upper one. The change moves a macro, so every stage from the
floorplan on runs again.

Run r16: the floorplan of 843c56b from an empty build folder
-------------------------------------------------------------

``RECORD=1 make ROUTE_BUDGET_S=7200 signoff`` in a clean clone of 843c56b with an empty build folder, from 20:12 UTC,
beside r15's sign-off run. Synthesis (167 s), floorplan, power grid, global placement (791 s), scan stitching and
placement (129 s) ran; the tree stage stopped after 511 s::

    [INFO RSZ-0100] Repair move sequence: UnbufferMove VTSwapSpeed SizeUpMove SwapPinsMove BufferMove CloneMove SplitLoadMove
    [INFO RSZ-0094] Found 241 endpoints with setup violations.
       0* |       0 |       0 |        0 |      0 |     0 |    +0.0% | -266.694 |   -28729.8 |   -17595.8 |    241 | u_disparity.u_gate.u_icg_copy44/ENA
    [ERROR ODB-0372] Attempt to disconnect iterm _155587_/B of dont_touch net net10432
    Error: cts.tcl, 383 ODB-0372

The tree stage marks the nets of the ``pix_rst_n`` stem dont_touch, from the port to the reset synchronizer's own
branch, so that repair keeps them as built. The resizer's pin swap move does not respect a net's dont_touch: it
reached gate ``_155587_``, whose input B is on that stem, and the database refused the disconnect. This is a known
fault of the resizer (the OpenROAD issue "repair_timing / SwapPinsMove violates dont_touch net protection and crashes
with ODB-0372", where ``-skip_pin_swap`` avoids it). Run r15's repairs had swapped no pin in the tree stage and one
after global routing, and their repair started from -134.0 ps; r16's placement started the tree's setup repair from
-266.7 ps, at another clock gate copy's enable, and the pin swap move came to the stem.

Fix (commit 7f0f1de): the tree stage's and global routing's setup repairs run with ``-skip_pin_swap``.

Run r17: the tree stage onwards on r16's placement
--------------------------------------------------

Run r16's stages up to placement are those of commit 7f0f1de (no input of theirs changed), so run r17 copied r16's
build folder and ran ``RECORD=1 make ROUTE_BUDGET_S=7200 signoff`` from the tree stage in a clean clone of 7f0f1de, from
20:47 UTC, with the pending row ``rmsc:routing`` taken out in the clone (commit ca3c3e9 there), since sign-off runs only
after a router stage that ends with no marker.

The tree stage repaired setup from -266.7 ps to +10.25 ps without pin swaps (108 gates resized, 21 buffers inserted,
one gate cloned) and hold with 4,152 buffers against r15's 1,427 (904 s against 688 s)::

    cts: worst setup slack 9.8 ps, worst hold slack 9.7 ps
    cts before: func setup 6.9 ps, hold -0.1 ps        cts after: func setup 6.9 ps, hold 10.0 ps
    cts before: shift setup 365.7 ps, hold -28.2 ps    cts after: shift setup 365.7 ps, hold 10.0 ps

Global routing (708 s) ended with no overflow, 99,998 cells against r15's 100,253, and +10.0 ps setup and hold in the
flow's session. The mode sessions' own global route estimates put the functional and BIST modes' setup at -2.6 ps
(r15: +5.9 ps and +5.7 ps; pending row ``grt_mode_setup``), and their hold passes ended at +10.0 ps in every mode::

    global_route before: func setup -2.6 ps, hold 9.0 ps       global_route after: func setup -2.6 ps, hold 10.0 ps
    global_route before: capture setup 369.1 ps, hold -2.4 ps  global_route after: capture setup 369.0 ps, hold 10.0 ps

The router started at 21:28 UTC and ended its schedule with no marker, after five passes::

    route: set-up (pin access, track assignment) 137 s
    route: pass 0 (7 0 3 8 0 8 0.95 1 1) 1484 s, 20296 markers, 38.4 GB peak
    route: pass 1 (7 0 8 8 32 16 0.95 0 0) 2191 s, 5316 markers, 41.5 GB peak
    route: pass 2 (7 -1 8 8 32 16 0.95 0 0) 1195 s, 112 markers, 41.5 GB peak
    route: pass 3 (7 -2 8 8 32 16 0.95 0 0) 93 s, 2 markers, 41.5 GB peak
    route: pass 4 (7 -3 8 8 32 16 0.95 0 0) 4 s, 0 markers, 41.5 GB peak
    route: 5 passes, 0 markers, 5107 s in all; wrote build/rmsc/routed.odb

The stage took 5,116 s at 43.5 GB peak (``route.time``), for the first time without a marker: the halo between the map
SRAMs removed r15's last one. Passes 0 and 1 ran partly beside the CI checks below and so are not a clean time.

Fill (167 s), the GDS and the netlist followed, and ``make signoff`` went on to sign-off and our own checks from about
22:56. Our routed timing summary on ``final``::

    mode func     corner slow worst setup slack     5.451 ps  TNS     0.000 ps  worst hold slack     6.558 ps
    mode func     corner fast worst setup slack   134.277 ps  TNS     0.000 ps  worst hold slack    -0.429 ps
    mode shift    corner fast worst setup slack   550.414 ps  TNS     0.000 ps  worst hold slack    -0.632 ps
    mode capture  corner fast worst setup slack   537.266 ps  TNS     0.000 ps  worst hold slack    -0.632 ps
    mode bist     corner fast worst setup slack   134.277 ps  TNS     0.000 ps  worst hold slack    -0.429 ps

Setup is met at +5.5 ps at the slow corner (r15: +10.1 ps). Hold misses at the fast corner on two endpoints, both
registers of ``u_window.g_word[7]``: the scan input of ``transport[106]`` from ``lb_rdata[360]`` (-0.43 ps in the
functional and BIST modes, -0.63 ps in shift and capture) and the D input of ``transport[115]`` (-0.04 ps and -0.24
ps). The launch clock arrives at 272.9 ps and the capture clock at 308.4 ps, against a data path of 37.8 ps: the same
kind of transfer from an early to a late branch as r15's one miss.

Sign-off on r17's ``final`` had not ended at this landing. By 23:17 UTC its items had come in as follows, routing and
clocks still running::

    PASS  lvs          7 of 7 items passed, 437 s
    PASS  power        4 of 4 items passed, 1066 s
    PASS  electrical   25 of 25 items passed, 1140 s
    FAIL  slack        92 of 96 items passed, 1152 s
            fail hold/func/FF: -0.000429 ns (at least 0), lb_rdata[360]$_DFFE_PP_/QN to
            u_window.g_word[7].transport[106]$_DFF_P_/SI; 2 of 35805 endpoints miss, by 0.000465 ns in all
            fail hold/shift/FF, hold/capture/FF: -0.000632 ns, the same path; hold/bist/FF as func
    PASS  drc          3 of 3 items passed, 1171 s

and size, structure, bench, design, coverage, placement, crossings, grid, equiv, rtl, gatesim, macros, parasitics and
corners passed. Sign-off's slack check found the same two endpoints as our report.

Routing-free ECO trial (stage r17_swap)
---------------------------------------

Sign-off's hold report shows the capture clock of both endpoints behind the gate copy
``u_window.g_word[7].u_transport_gate.u_icg_copy7`` and its leaf ``clkbuf_1_0__f_u_window.g_word[7].transport_clk_copy7``
(BUFx12, eight registers, clock at 308.4 ps), the launch on the register tree's leaf ``clkbuf_leaf_201_pix_clock_regs``
(272.9 ps). ``flow/eco_swaps/r17.txt`` swaps that gate-copy leaf to BUFx12 SLVT. The database keeps the brackets of
that name escaped, so the list gives it braced; the first attempt, unbraced, stopped with ``eco_swap: no instance``.
``make SIGNOFF_STAGE=r17_swap build/rmsc/r17_swap.odb`` then swapped it (188 s, on a copy of r17's ``final.odb``), and
``make SIGNOFF_STAGE=r17_swap final-timing`` passed with every figure positive::

    mode func     corner slow worst setup slack     5.451 ps  TNS     0.000 ps  worst hold slack     9.420 ps
    mode func     corner fast worst setup slack   134.277 ps  TNS     0.000 ps  worst hold slack     0.410 ps
    mode shift    corner fast worst setup slack   550.414 ps  TNS     0.000 ps  worst hold slack     0.207 ps
    mode capture  corner fast worst setup slack   537.266 ps  TNS     0.000 ps  worst hold slack     0.207 ps
    PASS final timing: 16 figures, none negative

Worst setup stayed at +5.451 ps in every mode. Sign-off has not run on ``r17_swap``; that, and one ``make signoff``
from an empty build folder at this commit, are what the next session runs first.

CI checks on r16's placement
----------------------------

Commit 843c56b changes the placed design that CI builds, so the CI steps that read it ran on r16's placed database in
the r16 clone at commit 60d9c35 while r17 routed (``make -k flow``, then ``make early``): placed timing in the four
modes (-44.8 ps setup in the functional and BIST modes on placement estimates, which CI reports and does not judge),
IR drop on the placed grid (VDD 0.73%, VSS 0.98% at peak), the floorplan check (one target missed, utilization 54.3%,
listed) and its bad case, and ``signoff run --early`` (SIGNOFF PARTIAL, 4 passed).

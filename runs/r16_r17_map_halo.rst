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

The router started at 21:28 UTC.

Its results were not in when this record was written.

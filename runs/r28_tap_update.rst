Run r28: the TAP update edge in a new layout
============================================

The TAP loaded the BIST start request and the instruction on the rising edge of ``tck`` that leaves Update-DR and
Update-IR, half a period after the falling edge on which IEEE 1149.1 updates a latched parallel output. A request that
``trst_n`` cleared in that half period never rose, and with ``tck`` stopped low in Update-DR no run started. Commit
6e1a81a moves both registers to the falling edge of ``tck``, keeping their asynchronous ``trst_n`` reset and their
clear in Test-Logic-Reset. The bench test ``bist_update`` (commit 5dcd613) fails on the RTL before it and passes after
it. The RTL change needs a new layout, so we ran the whole flow again.

The whole flow at commit 6e1a81a
--------------------------------

We cloned commit 6e1a81a into a fresh folder with an empty build folder and ran ``RECORD=1 make final`` from 11:03 to
13:08 UTC (2 h 05 min). The flow and its settings are release 1.6's; only the RTL differs. Synthesis maps the five
registers to the same asynchronous flops as ``tdo`` and ``tdo_en``, behind the inverter on ``tck`` that those two
already had, and ABC's result moved with the netlist (89,611 cells against 89,236).

======================  ============  ==========  ============
stage                   r28           peak        r27
======================  ============  ==========  ============
synthesis               204 s         0.6 GB      165 s
global placement        920 s         1.1 GB      846 s
placement               144 s         2.6 GB      122 s
tree                    1,111 s       3.4 GB      902 s
tree hold passes        57 to 109 s   2.2 GB      45 to 90 s
global routing          823 s         4.8 GB      748 s
routing hold passes     118 to 188 s  3.4 GB      91 to 152 s
detailed routing        1,955 s       42.1 GB     1,945 s
fill, extraction        169 s, 40 s   3.2 GB      167 s, 38 s
hold ECO, four modes    877 s         5.5 GB      452 s
======================  ============  ==========  ============

The stage lines::

    cts: worst setup slack 10.1 ps, worst hold slack 9.8 ps
    global route: worst setup slack 8.3 ps, TNS 0.0 ps, worst hold slack 10.0 ps
    global_route before: func setup 0.5 ps, hold 6.0 ps
    global_route before: bist setup -13.3 ps, hold 9.2 ps
    route: pass 0 (7 0 3 8 0 8 0.95 1 1) 672 s, 17729 markers, 37.2 GB peak
    route: pass 1 (7 0 8 8 32 16 0.95 0 0) 812 s, 3636 markers, 40.2 GB peak
    route: pass 2 (7 -1 8 8 32 16 0.95 0 0) 246 s, 74 markers, 40.2 GB peak
    route: pass 5 (7 -4 8 8 32 16 0.95 0 0) 28 s, 0 markers, 40.2 GB peak
    eco_hold: func before: setup -5.303 ps, hold -5.517 ps, 2 endpoints below the 0.5 ps margin
    eco_hold: func after: setup -5.303 ps, hold none under the margin, 0 endpoints below the margin, 3 swaps, 0 rejected
    net_names: 293 nets renamed, none left sharing a name with an instance

Global routing had no overflow and 94,647 cells. The router needed six passes (17,729, 3,636, 74, 8, 8 and 0
markers) in 32 minutes. The tree stage inserted 2,516 hold cells and global routing 222 (r27: 2,254 and 238).

Placement reached 54.4% of the core (29,610 um2 on 54,454 um2), over the 54% from which the outline was frozen
(r27: 53.9%). Synthesis gives about r27's area (13,036 um2 against 12,992 um2), but global placement's timing-driven
repair added 478 um2 against r27's 236 um2. The outline stays as locked, and the miss is listed as
``floorplan_utilization``.

Setup after routing, and the swaps
----------------------------------

The routed timing of ``final`` missed setup at the slow corner in the functional and BIST modes::

    mode func     corner slow worst setup slack    -5.303 ps  TNS    -8.836 ps  worst hold slack    23.064 ps
    mode func     corner fast worst setup slack   137.194 ps  TNS     0.000 ps  worst hold slack     1.859 ps

Three endpoints failed, all sums of the resampler's FIR adders in column 1
(``u_resampler.g_column[1].g_fir[1].u_fir.sum[5]`` at -5.30 ps, ``g_fir[0].u_fir.sum[1]`` at -2.57 ps and
``g_fir[0].u_fir.carry[4]`` at -0.96 ps). The worst path leaves ``g_fir[0].u_fir.taps[0]`` through a buffer with a
fanout of 35 and then a chain of ten XOR and XNOR cells, all LVT. Global routing had warned of it in the BIST mode's
own estimate (-13.3 ps).

The cells on these paths keep their outline and pins in SLVT, so we fixed them without routing. An OpenSTA session on
``final.odb`` with the slow SPEF swapped every LVT combinational cell of the data path on a path under +4 ps, in
rounds, and wrote the list. Its first version also took the launch clock path's buffers up to the pixel tree's root,
which would have moved clock arrivals over half the tree, so the session now skips every cell that drives a clock
net. The second list (commit 4a779ed) has 66 cells: 32 XNOR2, 9 XOR2, 5 OA22, 5 inverters, 4 MAJ, 4 AOI22 and seven
others. It lives in ``flow/eco_swaps/final.txt`` and makes the stage ``final_swap``, which is now the sign-off stage
by default::

    eco_swap: 66 cells swapped; wrote build/rmsc/final_swap.odb

Routed timing of ``final_swap`` (``make final-timing``)::

    mode func     corner slow worst setup slack    12.453 ps  TNS     0.000 ps  worst hold slack    23.064 ps
    mode func     corner fast worst setup slack   137.194 ps  TNS     0.000 ps  worst hold slack     1.859 ps
    mode capture  corner fast worst setup slack   510.806 ps  TNS     0.000 ps  worst hold slack     2.044 ps
    mode capture  corner slow scan_en SE pins setup  2614.733 ps  hold    42.407 ps  pins 17802
    mode capture  corner fast scan_en SE pins setup  3790.365 ps  hold    19.489 ps  pins 17802
    PASS final timing: 18 figures, none negative

Every hold figure is the same as before the swaps. The worst hold in the functional and BIST modes is the
``trst_n`` removal check at ``u_tap.state[3]`` (+1.86 ps at the fast corner).

The hold ECO's sessions read the SPEF of the filled database, written before the net renames, and they saw that
removal check at -0.435 ps (BIST) and -2.079 ps (capture) after their swaps, with no candidate left. On the extracted
final database the same check is +1.86 ps and +2.05 ps. The hold ECO's figures are therefore not the final ones, as
in run r26, whose own routed timing had missed the renamed nets.

Sign-off
--------

``RECORD=1 make signoff`` in the same folder at commit 4a779ed failed on slack alone (the run was stopped once the
verdict was certain; every other check that had ended had passed)::

    FAIL  slack        92 of 96 items passed
        fail removal/shift/FF: -0.000612 ns (at least 0), trst_n to u_tap.state[3]$_DFF_PN1_/SETN
        fail hold/shift/FF: -0.000618 ns (at least 0), ahb_hwdata[13] to u_regs.height_reg[13]$_SDFFE_PN0P_/D; 2 of 35985 endpoints miss

The same two checks missed in capture. Our routed timing had both at +2.0 ps, and the hold ECO's own sessions had
seen the removal check at -2.079 ps in capture with no candidate left. Both data paths are LVT from the port (the
hold cell, the port buffer and the logic), so a threshold swap could only move the capture clock earlier. Commit
a54b178 swaps four of the TAP tree's delay buffers (``delaybuf_6_tck`` to ``delaybuf_9_tck``) and the fabric leaves
``u_fab_clock_mux_leaf1`` and ``u_fab_clock_mux_leaf5`` to SLVT. Sign-off's per-endpoint list (``sta.tsv``) had no
hold path launched from the registers behind them under +10 ps, so the move could not break another path.

Sign-off at a54b178 passed those paths but failed slack again, on a path it had passed before::

    FAIL  slack        94 of 96 items passed
        fail removal/shift/SS: -4.1e-05 ns (at least 0), pix_rst_n to u_pix_reset_sync.release_last$_DFF_PN0_/RESETN

The port budgets in the test modes count from the register whose clock arrival lies nearest the mean at every
corner (``at_mean_arrival``). The clock swaps moved 259 registers by a few picoseconds, and the test modes' sessions
then took another register as that reference (``u_disparity.g_lane_v[1].u_lane.pair[7]`` in place of
``u_window.g_word[5].transport[71]``), which moved every port's launch time. Our own timing showed the same effect
at the fast corner: the input reference moved from 252.9 ps to 248.8 ps, and height_reg[13]'s hold from +2.0 ps to
+0.3 ps even though its clock had moved earlier. Commit 7e237b9 therefore mends the removal check on the data side:
the port's fanout buffer ``wire2468`` goes from SLVT back to LVT, which moves no clock arrival.

Sign-off at 7e237b9 (``RECORD=1 make signoff``, 44 minutes, swaps 200 s before it)::

    eco_swap: 73 cells swapped; wrote build/rmsc/final_swap.odb
    PASS  slack        96 of 96 items passed, 1628 s
    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff steps: 11 passed, 0 failed
    figures: ... synth_cells=89611 ... power_mw=100.19 ... setup_slack_ns=0.012453 hold_slack_ns=0.001675

Our script ran eleven of its twelve steps, since it ran the net renames' bad case for stage ``final`` alone. ``make
net-names-bad`` on the same database stopped as it must, and commit eb8e609 runs it for ``final_swap`` as well.

=====================================  ===================  ===================
figure                                 r27 (release 1.6)    r28 (release 1.7)
=====================================  ===================  ===================
setup, slow corner, func and bist      +0.37 ps             +12.45 ps (swaps)
hold, sign-off                         +1.11 ps             +1.68 ps
hold, our report, fast corner          +0.72 ps             +0.31 ps
workload power, slow corner            100.3 mW             100.2 mW
IR drop VDD, VSS                       1.51%, 1.19%         1.72%, 1.20%
pixel tree spread, slow corner         40.4 ps              42.2 ps
utilization at placement               53.9%                54.4%
synthesized cells                      89,236               89,611
hold buffers, tree and routing         2,254 and 238        2,516 and 222
SLVT share                             4.7%                 4.3%
detailed routing                       4 passes, 32 min     6 passes, 32 min
=====================================  ===================  ===================

What was not checked
--------------------

- No run has tried to bring placement back under 54%; the miss is listed.
- The setup swaps were chosen at the slow corner in the functional mode alone; the other modes and the fast corner
  were read only afterwards, in the routed timing and in sign-off.
- The hold swaps were chosen from sign-off's reports. Our own routed timing does not take the same reference register
  for the port budgets as sign-off, so it passed paths that sign-off failed.
- The hold ECO still reads parasitics extracted before the net renames, so its own figures differ from the final ones.

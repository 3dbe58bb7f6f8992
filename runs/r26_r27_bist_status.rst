Runs r26 and r27: the BIST status and scan_en mends in a new layout
===================================================================

The BIST status mend (``STATUS``, ``BIST_FAIL`` and ``STRIPES`` clear once ``pix_rst_n`` has crossed, and
``BIST_STATUS`` captures pass only with done) changes the RTL, and timing ``scan_en`` in capture changes a sign-off
mode, so the block needed a new layout. We built it with main's flow, whose pixel tree (clock gates as leaf drivers
of one register tree, runs r20 to r25) had been judged up to global routing only.

Run r26: the layout at commit 6065043
-------------------------------------

We cloned commit 6065043 into a fresh folder with an empty build folder and ran ``RECORD=1 make signoff`` from
04:54 to 07:16 UTC (2 h 22 min). Before its sign-off began the clone was moved to commit 9d65398, whose changes touch
only the testbench, ``design.json``'s bench list and the documents, none of them a stage input, so no stage ran
again for it.

======================  ============  ==========  ===========================================================
stage                   r26           peak        r19 (release 1.5)
======================  ============  ==========  ===========================================================
synthesis               202 s         0.6 GB      209 s
global placement        923 s         1.1 GB      1,002 s
placement               138 s         2.6 GB      144 s
tree                    958 s         3.5 GB      890 s
tree hold passes        45 to 93 s    2.3 GB      51 to 85 s
global routing          760 s         4.6 GB      786 s
routing hold passes     110 to 171 s  3.2 GB      106 to 159 s
detailed routing        2,163 s       41.7 GB     5,055 s
fill, extraction        195 s, 43 s   3.2 GB      169 s, 42 s
hold ECO, four modes    526 s         5.4 GB      609 s
======================  ============  ==========  ===========================================================

The stage lines::

    cts: worst setup slack 6.5 ps, worst hold slack 9.9 ps
    global route: worst setup slack 6.9 ps, TNS 0.0 ps, worst hold slack 4.6 ps
    global_route before: func setup 5.2 ps, hold 8.8 ps
    global_route before: bist setup 5.1 ps, hold 9.6 ps
    global_route before: capture setup 342.5 ps, hold 4.2 ps
    route: pass 0 (7 0 3 8 0 8 0.95 1 1) 753 s, 18993 markers, 37.1 GB peak
    route: pass 1 (7 0 8 8 32 16 0.95 0 0) 910 s, 3781 markers, 39.8 GB peak
    route: pass 2 (7 -1 8 8 32 16 0.95 0 0) 301 s, 130 markers, 39.8 GB peak
    route: pass 3 (7 -2 8 8 32 16 0.95 0 0) 16 s, 0 markers, 39.8 GB peak
    # eco_hold: shift before: setup 323.217 ps, hold -1.844 ps, 12 endpoints below the 0.5 ps margin
    # eco_hold: shift after: setup 323.029 ps, hold none under the margin, 0 endpoints below the margin, 7 swaps, 0 rejected

Global routing had no overflow and 93,710 cells. The router needed four passes and 36 minutes against r19's 84
minutes. The hold ECO swapped six ``tck`` leaf buffers of the TAP's data register and one fabric leaf buffer to SLVT
for shift-mode misses of up to -1.844 ps at the fast corner, and left the other three modes alone.

Sign-off gave SIGNOFF FAIL, 20 passed. Every failed check stopped on the netlist that sign-off writes from the
layout::

    final.v:373838: ERROR: Cannot add cell `\u_fab_clock_mux_leaf0' because a signal with the same name was already
    created at final.v:61540.7-61540.28!
    fail SS: 290 of 95172 loaded nets have no or partial parasitics (unrouted or open?): u_pix_clock_mux_leaf8, ...

The tree stage names each buffer of a free cluster and its output net alike (``u_pix_clock_mux_leaf82``). A database
allows that, but a Verilog module declares nets and instances in one scope, so gatesim, equiv, rtl, structure,
crossings, power and IR (all of which read that netlist) failed, and so did parasitics, which could not map the 290
nets. Our scan shift and BIST netlist simulations failed to compile for the same reason. LVS, DRC, routing, slack,
clocks, electrical and the rest passed.

The name clash
--------------

Commit 0fb4d60 adds a step to the final stage (``flow/net_names.tcl``) after the four hold ECO sessions. It gives
each net that shares its name with an instance the suffix ``_net`` (port nets excepted), stops if any clash is left,
and writes the database and ``final.def``. ``make net-names-bad`` renames an instance to the port net ``ahb_irq`` and
is seen to stop the step::

    Error: net_names.tcl, 38 net_names: 1 nets still share their name with an instance

We fixed the names at the end of the flow and not in the tree stage, because a change there would have meant a new
layout from the tree on. The tree stage still makes the clash, and the next change to ``flow/cts.tcl`` should name
the net differently.

Run r26b: the final stage again at commit 0fb4d60
-------------------------------------------------

In r26's build folder, ``RECORD=1 make signoff`` at 0fb4d60 ran the hold ECO again (the stage's inputs now include
``flow/net_names.tcl``), then the new step, the GDS, the netlist, the routed timing and sign-off::

    net_names: 290 nets renamed, none left sharing a name with an instance

It took 48 minutes. The hold ECO's swaps and the routed timing were the same as r26's up to the extraction: r26's
own routed timing had also missed the 290 nets, whose SPEF names matched instances, so its figures moved with the
rename (capture at the fast corner +0.375 to +0.719 ps, shift +0.798 to +2.813 ps). The verdict::

    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    PASS  slack        96 of 96 items passed
    PASS  parasitics   3 of 3 items passed
    PASS  gatesim      24 of 24 items passed

Our own steps passed but four, the scan shift and BIST netlist simulations and their bad cases, which stopped at
compile::

    build/rmsc/final.v:442980: error: Unknown module type: ICGx5_ASAP7_75t_L
        ICGx2_ASAP7_75t_L referenced 175 times.
        ICGx4_ASAP7_75t_L referenced 27 times.
        ICGx5_ASAP7_75t_L referenced 774 times.

The new tree sizes its gate copies from ``ICGx2`` to ``ICGx5``, and the netlist simulations had models of ``ICGx1``
and ``ICGx3`` alone. Commit 87fc042 puts one latch model behind a wrapper for each strength and threshold flavour. At
that commit, on r26b's netlist::

    SCAN SHIFT PASS (16 chains, 2181 shifts)
    chain  3: 1049 flops, parity 1, 65 of 1132 bits wrong from shift 2041: FAIL   (scan-shift-bad, as it must)
    BIST NETLIST PASS
    macro  3: fail at address 77 bit 5                                            (bist-netlist-fault)

Routed timing of r26b (``make final-timing``)::

    mode func     corner slow worst setup slack     0.370 ps  TNS     0.000 ps  worst hold slack    21.604 ps
    mode capture  corner fast worst setup slack   529.818 ps  TNS     0.000 ps  worst hold slack     0.719 ps
    mode capture  corner slow scan_en SE pins setup  4553.892 ps  hold    30.702 ps  pins 17885
    mode capture  corner fast scan_en SE pins setup  4927.212 ps  hold    11.671 ps  pins 17885

The worst setup path ends at ``u_resampler.g_column[0].g_fir[4].u_fir.sum[4]`` with +0.37 ps, and the next endpoint
has +7.6 ps. Global routing had estimated +6.9 ps for the flow's session and +5.2 ps for the functional mode's own.

The hand-off views were built from r26b's database and each read back (``make handoff``), and ``make
handoff-check-bad`` saw every read-back fail on its damaged view. ``make check-floorplan`` on r26's placed database
passes utilization at 53.9% (at most 54%), so the pending row for it is gone.

Run r27: one make signoff from an empty build folder at commit 0fb4d60
----------------------------------------------------------------------

We cloned commit 0fb4d60 into a fresh folder with an empty build folder and ran ``RECORD=1 make signoff`` from 06:56
to 09:18 UTC (2 h 22 min), beside r26b's sign-off at first and a CI run at the end. The clone was moved to commit
314c4ee before its sign-off began; the changes since 0fb4d60 touch only the netlist simulations' clock gate models,
the pending list, a check of our own and documents, none of them a stage input. The make ended with status 0::

    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff steps: 12 passed, 0 failed

Every stage line was the same as r26's, the router's passes left 18,993, 3,781, 130 and 0 markers in 1,936 s, and
the hold ECO made the same seven swaps. The final DEF and netlist are r26b's, and so are sign-off's recorded figures
(``runs/signoff.csv``) and our routed timing summary::

    002f558997c85c44852cb247b02b1af82422cb065fd4c077f24cb57d92955abc  r26b and r27 final.def
    b7f38fca1f72a653c8ea3cc719592336f03fc1693240e392de545f427ffed649  r26b and r27 final.v

Stage times of r27: synthesis 165 s, global placement 846 s, placement 122 s, tree 902 s, global routing 748 s,
router 1,945 s (40.2 GB), fill 167 s, hold ECO 452 s.

Figures against release 1.5
---------------------------

Release 1.5's figures are run r19's (the issue of power and area recovery measured its aims against them).

=============================================  ======================  ======================
figure                                         r19 (release 1.5)       r26b
=============================================  ======================  ======================
setup, slow corner, func and bist              +11.6 ps                +0.37 ps
hold, sign-off                                 +0.59 ps                +1.11 ps
hold before the hold ECO, fast corner          -2.06 ps (13 swaps)     -1.84 ps (7 swaps)
clock power of the workload, slow corner       28.2 mW                 12.2 mW
workload power, slow corner                    115.9 mW                100.3 mW
line buffer SRAM in that power                 3.91 to 3.94 mW         3.99 to 4.01 mW
pixel tree spread, slow corner                 83.8 ps                 40.4 ps
pixel tree mean insertion, slow corner         490.6 ps                425.0 ps
hold buffers, tree stage and global routing    4,145 and 322 (r20)     2,254 and 238
cells after global routing                     99,981                  93,710
SLVT share                                     5.6%                    4.7%
utilization at placement                       54.3%                   53.9%
detailed routing                               84 minutes, 4 passes    36 minutes, 4 passes
IR drop VDD, VSS                               1.30%, 1.50%            1.51%, 1.19%
=============================================  ======================  ======================

Against the issue's aims for the tree: the clock power (at least 20% below 28.2 mW), the total power, the spread
(under 50 ps) and the cell count are met. The hold buffers (2,492 against at most 2,072), the hold before the ECO
(-1.84 ps against 0 ps), the final hold (+1.11 ps against +2 ps) and the setup (+0.37 ps against +11.6 ps) are not.
The setup loss came in detailed routing (+6.9 ps after global routing), on one resampler adder path.

What was not checked
--------------------

- Run r26's first sign-off failed on the names, so its own figures before the rename are not used.
- The setup path was not mended: the timing ECO stage that adds cells has still not run on a routed database.
- Mutants were run on the RTL and bench of commit 9d65398 (sign-off's function checks, 96.7% and 95%), and again
  inside r26b's sign-off.
- The tree stage still names free-cluster buffers and their nets alike; the rename at the end covers it.

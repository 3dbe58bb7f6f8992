Run r19: one make signoff from an empty build folder
====================================================

Run r18's database was signed off, but it came from two makes in one build folder (the stages up to fill at commit
72b0520, then the hold ECO and sign-off at 5983c0a). Run r19 is the check that the release commit rebuilds it alone.
We cloned commit 9f86bd6 (release 1.4) into a fresh folder with an empty build folder and ran::

    RECORD=1 make ROUTE_BUDGET_S=7200 signoff

from 05:42:55 to 08:56:54 UTC (3 h 14 min) with nothing else heavy on the machine (15 cores, 47 GB). The make ended
with status 0::

    SIGNOFF PASS rmsc: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record
    signoff steps: 11 passed, 0 failed

The lock was compared (``PASS lock 2 of 2 items``).

Stage times
-----------

======================  ============  ==========  ===========================================================
stage                   r19           peak        r18 (same stage inputs)
======================  ============  ==========  ===========================================================
synthesis               209 s         0.6 GB      212 s
global placement        1,002 s       1.0 GB      959 s
placement               144 s         2.4 GB      144 s
tree                    890 s         3.4 GB      797 s
tree hold passes        51 to 85 s    2.2 GB      49 to 94 s
global routing          786 s         4.7 GB      760 s
routing hold passes     106 to 159 s  3.3 GB      102 to 161 s
detailed routing        5,055 s       40.6 GB     4,990 s
fill, extraction        169 s, 42 s   3.1 GB      160 s, 43 s
hold ECO, four modes    609 s         5.3 GB      10.8 minutes
GDS, netlist            16 s, 4 s     1.2 GB
sign-off and own steps  30 minutes                50 minutes (beside other work)
======================  ============  ==========  ===========================================================

The router's passes took 156 s of set-up, then 1,508 s (19,890 markers), 2,143 s (5,281), 1,135 s (118) and 101 s
(0), the same marker counts as r18's. The database was at fill 2 h 32 min after the start and final 2 h 42 min after
it.

Same database as r18
--------------------

Every stage log up to global routing is the same as r18's line for line, apart from times and memory, and so are
the hold ECO's four swap reports (13 swaps, hold -2.063 ps to none under the 0.5 ps margin). The final DEF and the
final netlist are the same files::

    dec2f9f5f5394a1cf42116ef15092efc9bb3feec07672095afd15e46910a7596  r18 and r19 final.def
    f6dd49fa5474851dae163de8a10622f08f91f86c7518e6172ddcf63d7455b5b6  r18 and r19 final.v

Sign-off's recorded figures (``runs/signoff.csv``) are the same as r18's, byte for byte, and so are our routed timing
summary and clock report:

======================================  =======================  =======================
figure                                  r18                      r19
======================================  =======================  =======================
setup, slow corner, func and bist       +11.596 ps               +11.596 ps
hold, fast corner, shift and capture    +0.588 ps                +0.588 ps
hold, fast corner, func and bist        +0.764 ps                +0.764 ps
SRAM pins, func, fast                   +468.6 / +7.2 ps         +468.6 / +7.2 ps
pixel tree spread, slow corner          83.8 ps                  83.8 ps
======================================  =======================  =======================

So the figures of release 1.4, the layout picture of r18 and the hand-off views written from r18's database all hold
for r19's database. The hand-off views were written again from r19's database and read back (``make handoff`` and
``make handoff-check-bad`` in r19's build folder) for release 1.5.

What this run does not change: the hold margin stays thin (+0.59 ps at the fast corner), the hold slack at the SRAM
pins rests on the typical-only SRAM view, and the ECO stage that adds cells has still not run on a routed database.

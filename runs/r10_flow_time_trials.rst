Run r10: flow-time trials before routing
========================================

Run r09 took 2 h 13 min to global routing, and two stages held most of it: global placement (22 minutes, 17 of them in
its first timing-driven iteration, removing and re-timing the buffers that ABC leaves) and the clock tree stage (51
minutes, 25 of them in whole-design parasitic estimates while the fabric delay stages and the SRAM clock taps were
chosen one candidate at a time). Run r10 tried a fix for each, and, on the side, ABC's area script for the cell count.
It ran on branch ``next`` in a build folder of its own, beside the rebuild of run r09 on the same machine, and stopped
before detailed routing, since nothing runs beside the router. Where a figure compares with r09, r09's is from that
rebuild, which repeated r09's results exactly.

Synthesis with ABC's area script
--------------------------------

With the platform's area script in place of the delay script, at the same delay target and with the same cells left
out, synthesis gave more cells, not fewer, because the script still maps for delay (``map -B 0.9``) and then buffers and
upsizes:

=================  ==============  ==============
synthesis          delay script    area script
=================  ==============  ==============
cells              89,606          119,860
cell area (um2)    13,000          15,300
SLVT share         12.1%           16.8%
=================  ==============  ==============

Not adopted; the flow keeps the delay script.

Global placement without ABC's buffers (r10)
--------------------------------------------

``remove_buffers`` before global placement took out all 6,096 of ABC's buffers, and the placer then took 371 s
against 1,428 s for r09's global placement running beside it (1,296 s when r09 ran alone). The placer's timing-driven
iterations put back more area than before (+6.5% against +2.5%), and placement ended at 89,075 cells and 54% of the
core (r09: 89,472 and 54.3%).

The scan stitch stopped on it::

    Error: scan_stitch.tcl, 73 clock net pix_clock is driven by u_pix_clock_mux.u_mux (AO22x2_ASAP7_75t_L), which is
    not a buffer, clock gate or clock mux

The placer's repair had buffered ``test_mode``, so the clock mux's select pin no longer sat on the port's own net. The
stitcher now traces a select back through buffers to the port. After that fix the stitch gave 16 chains of 1,046 to
1,049 flops with 19 lockup latches.

The clock tree stage then began its setup repair far behind r09::

    r10:  0* | ... | -353.309 |  -29945.4 |  -47514.8 |  490 | u_disparity.u_gate.u_icg_copy3/ENA
         844* | ... |  -30.169 |  -28105.5 |    -115.3 |  490 | done_pulse$_DFF_P_/D
    r09:  0* | ... | -133.965 |  -28373.6 |   -5872.5 |  257 | u_disparity.u_gate.u_icg_copy40/ENA
       final | ... |   10.601 |  -27942.8 |       0.0 |    0 |

r09's repair had met its margin in two minutes. r10's had reached -30.2 ps after about 17 minutes and printed nothing
more in the next 11, so we stopped the stage after 2,653 s. Global placement had saved 15 minutes and the tree stage
had already lost more than that, with the clock gates' enable paths 220 ps worse at the start. We have not traced why
the placer's own buffering leaves those paths worse. Not adopted; the fix to the stitcher is kept, since it costs
nothing where ``test_mode`` is not buffered.

Clock tree with one estimate a step (r10b)
------------------------------------------

The tree stage of branch ``next`` ran on r09's placed database (the same file, copied). It measures what one fabric
delay stage adds and then adds as many as the rest of the difference needs in one step, and it evaluates each tree
level as a tap for every SRAM with one parasitic estimate for all of them, where r09 estimated once for each stage and
each candidate.

=====================================  ==========================  ==========================
clock tree stage                       r09                         r10b
=====================================  ==========================  ==========================
wall time (flow's SDC, before modes)   3,222 s                     1,995 s
fabric delay stages                    14, in 14 estimates         14, in 2 estimates
fabric and pixel mean arrival          524.7 and 535.0 ps          524.7 and 535.0 ps
setup repair                           -134.0 to +10.6 ps          the same
hold endpoints, cells inserted         8,755, 2,909                8,701, 2,894
worst setup and hold after the stage   4.6 and 5.6 ps              4.6 and 9.6 ps
SRAM clock pin leads, line buffers     -13.4 to -144.0 ps          -80.5 to -117.7 ps
SRAM clock pin leads, map SRAMs        -8.0 and -14.6 ps           -8.7 and -12.4 ps
=====================================  ==========================  ==========================

r09's leads were each measured before the later SRAMs were hung on the tree, so its small leads for the first line
buffers are optimistic. r10b measures every SRAM with all of them in place. The four western line buffers chose a
level-5 net over the level-3 net, for about -100 ps where r09 reported -13 to -32 ps. Neither search reaches the 80 ps
lead aimed at, since no net of the three within reach arrives early enough. Whether the SRAM pins meet timing as
built is read from the routed timing report.

Hold repair in each mode's own SDC then ran as in r09 and left every mode at +10 ps of hold:

=======  ====================  ====================
mode     r09 before, setup     r10b before, setup
         and hold (ps)         and hold (ps)
=======  ====================  ====================
func     4.6, 3.5              4.6, 3.5
bist     4.6, 10.0             4.6, 10.0
shift    414.4, -9.4           412.0, -12.5
capture  360.9, -40.6          357.8, -27.8
=======  ====================  ====================

Global routing on r10b's tree had no overflow (19.7% of resources against r09's 19.65%, 895.6 mm of wire against 893.0)
and met setup by 8.4 ps and hold by 9.3 ps, against r09's 8.4 and 6.8 ps, in 1,903 s. Its hold passes in each mode
ran beside the first minutes of r09's detailed routing and left every mode at +10 ps of hold. Their sessions estimate
setup differently from the flow's session, as in r09 (``grt_mode_setup`` in the pending list):

=======  ======================  ======================
mode     r09 setup, hold before  r10b setup, hold before
=======  ======================  ======================
func     -1.3, 2.9 ps            -14.8, 7.8 ps
bist     -16.2, 9.5 ps           -0.8, 9.8 ps
shift    421.8, 10.0 ps          405.2, 9.9 ps
capture  365.3, -6.6 ps          349.3, -9.5 ps
=======  ======================  ======================

The stage is 20 minutes shorter with the same tree, the same fabric delay and the same setup repair. It is taken
into the flow after release 1.0, together with the stitcher's trace through buffers, which gives the same chains as
before on r09's global placement.

What was not tried
------------------

A lower placement density was not tried, because r09's marker table shows the first pass's markers following signal
pin density about as fast below 0.45 of cell area as above it (``r09_rebuild.rst``).

RMSC remosaic engine: specification
====================================

RMSC takes one vertical stripe of a quad-Bayer frame at a time, two 12-bit subpixels a cycle, and returns the same stripe
as standard Bayer, two pixels a cycle. On the way it measures the phase disparity between the subpixels under each
microlens, shifts every subpixel into registration with its neighbours and remosaics the result. It runs on ``pix_clk`` at
1.125 GHz in ASAP7 and holds its rows in ten 256x128 SRAMs. Registers sit on an AHB-Lite port at 533 MHz, and production
test uses full scan and memory BIST under a JTAG TAP at 100 MHz.

This document fixes the algorithm bit for bit, so that the reference model (``model/``) and the RTL agree on every output
pixel. The ports and registers are in the interface specification (``doc/interface.rst``).

Frame geometry
--------------

A stripe is ``W`` columns by ``R`` rows of subpixels. ``W`` is a multiple of 16 from 32 to 2,560 and ``R`` is a multiple of
4 from 8 to 16,380. Subpixel ``s(x, y)`` is at column ``x`` and row ``y``.

Four subpixels of one colour sit under each microlens, which we call a quad. The quad of ``(x, y)`` is ``(x >> 1, y >> 1)``.
Within its quad a subpixel has a horizontal phase (left for even ``x``, right for odd) and a vertical phase (top for even
``y``, bottom for odd). The colour of a quad follows the Bayer pattern at quad level, and the colour of an output pixel
follows it at pixel level:

=============================  =========  =========
position parity                quad       output
=============================  =========  =========
even column, even row          R          R
odd column, even row           G          G
even column, odd row           G          G
odd column, odd row            B          B
=============================  =========  =========

For a quad the parity is that of ``(x >> 1, y >> 1)``, and for an output pixel that of ``(x, y)``. We treat both greens as
one colour G. The colour of input position ``(x, y)`` is written ``cq(x, y)`` and the colour of output pixel ``(x, y)`` is
``co(x, y)``.

Each stripe starts afresh. No result depends on an earlier stripe, a BIST run or the power-up contents of any SRAM.

Colour normalisation
--------------------

Neighbouring quads have different colours, so a filter or a difference that spans two quads mixes colours. We avoid that
by scaling each colour to a common level at the input, working on the scaled mosaic, and scaling back at the output. The
ISP programs the scale factors from its white-balance statistics (the mean of each colour over the frame). With unit gains
the scaled values are the raw ones.

At the input each subpixel becomes

``n(x, y) = min(4095, (s(x, y) * GAIN[cq(x, y)] + 128) >> 8)``

and at the output each pixel value ``v`` becomes

``out = min(4095, (v * INV[co(x, y)] + 128) >> 8)``

``GAIN`` and ``INV`` are 10-bit unsigned registers with eight fraction bits, one for each of R, G and B, reset to 256.
The line buffers hold ``n``. The ISP scales every colour down to the level of the weakest one, so ``GAIN`` lies from 65 to
256 and no highlight clips, and ``INV`` is ``65536 / GAIN`` rounded, at most 1008. A gain above 256 is taken as written
and clips scaled values at 4095. Rounding ``n`` and ``INV`` costs the round trip at most 8 codes over that range of gains.

Edge extension
--------------

Every unit below reads positions outside the stripe. Such a position takes the value of the matching position in the
first or last four columns or rows, which keeps both the colour and the phase of the position:

- a column ``x < 0`` reads column ``x mod 4`` (0 to 3), and a column ``x >= W`` reads ``W - 4 + (x mod 4)``;
- a row ``y < 0`` reads row ``y mod 4``, and a row ``y >= R`` reads ``R - 4 + (y mod 4)``.

``mod`` is the non-negative remainder. We write ``N(x, y)`` for ``n`` at the extended position. The estimator and the
resampler read ``N``. Rows of the registered window that lie outside the stripe are resampled from ``N`` like any other
row, so the interpolator extends only the columns of the registered window and of the raw window.

Disparity estimator
-------------------

The estimator works on blocks of 16 columns by 4 rows. Block ``(Bj, b)`` covers columns ``16b`` to ``16b + 15`` and rows
``4Bj`` to ``4Bj + 3``. It runs while output row ``4Bj`` is produced, when the line buffers hold rows ``4Bj - 4`` to
``4Bj + 5``, and it reads rows ``4Bj - 2`` to ``4Bj + 5``.

Phase images
~~~~~~~~~~~~

For each row the left subpixels form one image and the right ones another, both sampled once per quad:
``L(i) = N(2i, y)`` and ``Rt(i) = N(2i + 1, y)``. For each column the top and bottom subpixels form two images sampled once
per quad row: ``T(k) = N(x, 2k)`` and ``Bt(k) = N(x, 2k + 1)``. In focus, the two images of a pair agree at the same quad
index. Out of focus they are displaced against each other, and that displacement is the disparity.

A phase image is read at a quarter-quad position ``p`` (an integer in quarters of a quad) by linear interpolation, scaled by
four so that no bits are lost:

``P4(p) = (4 - f) * P(k) + f * P(k + 1)``, with ``k = p >> 2`` (floor) and ``f = p & 3``.

Sum of absolute differences
~~~~~~~~~~~~~~~~~~~~~~~~~~~

A shift ``s`` moves each image of a pair by ``s / 4`` quads, in opposite directions, so that the two are displaced by ``s``
subpixels. The horizontal search covers ``s`` from ``-H`` to ``+H``, where ``H`` is the parameter ``H_SEARCH`` (allowed 2
to 4). Trial synthesis set it to 2, the setting nearest the planned cell count (see ``runs/``). The vertical search covers ``s`` from -3 to +3.

``SADh(s) = sum over the block's 4 rows and its 8 quad columns i = 8b .. 8b + 7 of |L4(4i + s) - Rt4(4i - s)|``

``SADv(s) = sum over the block's 16 columns and its 2 quad rows k = 2Bj, 2Bj + 1 of |T4(4k + s) - Bt4(4k - s)|``

Each term is at most 16,380, so each sum fits in 19 bits. The horizontal sums read from one column pair left of the block
to one column pair right of it, and the vertical sums read rows ``4Bj - 2`` to ``4Bj + 5``. A sample whose weight is 0
(``f = 0`` takes no part of ``P(k + 1)``) is not read.

Minimum and refinement
~~~~~~~~~~~~~~~~~~~~~~

For each axis the winner ``k*`` is the shift with the smallest sum. Equal sums are resolved by the smaller ``|s|``, and
then by the negative shift. The eighth-subpixel refinement fits a parabola through the winner and its two neighbours:

- ``Sm = S(k* - 1)``, ``S0 = S(k*)``, ``Sp = S(k* + 1)``, ``num = Sm - Sp``, ``den = Sm + Sp - 2 * S0``.
- If ``k*`` is at either end of the search, or ``den`` is 0, then ``q = 0``.
- Otherwise ``q = floor(4 * |num| / den)``, which lies in 0 to 4 because ``|num| <= den``.
- The fraction is ``+q`` if ``num > 0`` and ``-q`` otherwise, and the disparity in eighths of a subpixel is
  ``d = 8 * k* + fraction``.

``d`` lies within ``±8H`` (``dh``) and ``±24`` (``dv``), and is held as an 8-bit signed value.

Confidence
~~~~~~~~~~

For each axis, ``c = min(15, (Smax - Smin) >> CONF_SHIFT)``, where ``Smax`` and ``Smin`` are the largest and smallest of
that axis's sums and ``CONF_SHIFT`` is a register (4 bits, reset 10). An axis whose own confidence is 0 has no usable
minimum (a straight edge along that axis, or a flat area), so its disparity is set to 0 before smoothing. The block's confidence is the
larger of the two, so a vertical edge still compensates its horizontal disparity.

Smoothing with the block row above
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Each value is smoothed against the stored result of the same block column in the block row above:

``dh' = (3 * dh + dh_above + 2) >>> 2``, ``dv' = (3 * dv + dv_above + 2) >>> 2``, ``c' = (c + c_above + 1) >> 1``

``>>>`` is an arithmetic shift (floor). The first block row of a stripe is smoothed against itself (``dh_above = dh`` and
so on), which leaves it unchanged, and reads no stored map. ``dh'``, ``dv'`` and ``c'`` are the block's result. They go to
the resampler and are stored in the map SRAM of the block row's parity (ping-pong), one word a block:
bits 7:0 ``dh'``, 15:8 ``dv'``, 19:16 ``c'``, 31:20 zero. Rows ``4Bj + 1`` to ``4Bj + 3`` read them back from there.

Resampler
---------

The resampler produces the registered window of each output row: rows ``y - 2`` to ``y + 2`` at every column, each
subpixel moved by half the disparity of the block that holds output row ``y`` in its own block column. That is, subpixel
``(x, r)`` of output row ``y`` takes ``(dh', dv', c')`` of block ``(y >> 2, x >> 4)``. Every column is resampled once per
output row, so block boundaries cost nothing.

The two halves are rounded apart, so that the pair spans the disparity exactly:

``uL = (dh' + 1) >>> 1``, ``uR = dh' >>> 1``, ``uT = (dv' + 1) >>> 1``, ``uB = dv' >>> 1``

A left subpixel moves by ``+uL`` and a right one by ``-uR`` eighths of a subpixel, and likewise a top one by ``+uT`` and a
bottom one by ``-uB``.

Horizontally the filter reads only samples of the subpixel's own colour and phase, which lie four columns apart. The move
``u`` is then a position in 32nds of that pitch, with integer part ``ku = u >> 5`` and phase ``fu = u & 31``. The four
taps lie at ``x + 4 * (ku - 1 + t)`` for ``t`` = 0 to 3, with the coefficients ``C[fu][t]`` below (Catmull-Rom times 64,
each row summing to 64, symmetric about phase 16).

Vertically, samples of the same colour and phase lie four rows apart, and a filter over them would need rows ``y - 6`` to
``y + 6``, three more than the ring holds. The vertical filter therefore reads the subpixel's own phase image, two rows
apart, whose neighbouring samples belong to quads of the other colour of that column. The colour scaling makes them
comparable for grey content. On a coloured edge the vertical move leaks up to three quarters of the neighbouring colour,
which the design review lists. The move ``w`` is a position in sixteenths of that pitch, with ``kw = w >> 4`` and
``fw = w & 15``.

=====  ==================  =====  ==================  =====  ==================  =====  ==================
phase  c0, c1, c2, c3      phase  c0, c1, c2, c3      phase  c0, c1, c2, c3      phase  c0, c1, c2, c3
=====  ==================  =====  ==================  =====  ==================  =====  ==================
0      0, 64, 0, 0         8      -4, 56, 14, -2      16     -4, 36, 36, -4      24     -2, 14, 56, -4
1      -1, 64, 1, 0        9      -5, 54, 17, -2      17     -4, 33, 39, -4      25     -1, 12, 57, -4
2      -2, 64, 2, 0        10     -5, 51, 20, -2      18     -3, 30, 41, -4      26     -1, 10, 59, -4
3      -2, 62, 4, 0        11     -5, 49, 22, -2      19     -3, 28, 44, -5      27     -1, 8, 61, -4
4      -3, 61, 6, 0        12     -5, 47, 25, -3      20     -3, 25, 47, -5      28     0, 6, 61, -3
5      -4, 61, 8, -1       13     -5, 44, 28, -3      21     -2, 22, 49, -5      29     0, 4, 62, -2
6      -4, 59, 10, -1      14     -4, 41, 30, -3      22     -2, 20, 51, -5      30     0, 2, 64, -2
7      -4, 57, 12, -1      15     -4, 39, 33, -4      23     -2, 17, 54, -5      31     0, 1, 64, -1
=====  ==================  =====  ==================  =====  ==================  =====  ==================

For subpixel ``(x, r)`` with moves ``u`` and ``w``:

- ``h(rr) = sum over t = 0..3 of C[fu][t] * N(x + 4 * (ku - 1 + t), rr)``, for the two rows ``rr = r + 2 * kw`` and
  ``rr = r + 2 * kw + 2``;
- ``acc = (16 - fw) * h(r + 2kw) + fw * h(r + 2kw + 2)``;
- the resampled value is ``min(4095, max(0, (acc + 512) >>> 10))``.

The moves stay within 16 eighths (12 with ``H`` = 3), so ``ku`` and ``kw`` are -1 or 0. The horizontal reach is eight
columns each way and the vertical reach two rows, so output row ``y`` needs rows ``y - 4`` to ``y + 4``.

Directional interpolator
------------------------

The interpolator makes output pixel ``(x, y)`` of colour ``co(x, y)`` twice: once from the registered window (the
resampler's output) and once from the raw window (``N``), each 5x5 around ``(x, y)``, and blends the two by the block's
confidence. For a window ``P(dx, dy)``, ``dx`` and ``dy`` in -2 to 2:

- If ``cq(x, y) = co(x, y)``, the result is ``P(0, 0)``.
- Otherwise four directions are tried: horizontal ``(1, 0)``, vertical ``(0, 1)``, falling diagonal ``(1, 1)`` and rising
  diagonal ``(1, -1)``. Along direction ``(ux, uy)`` the five samples are ``P(t * ux, t * uy)`` for ``t`` = -2 to 2.
- A direction is usable if it has a sample of colour ``co`` on both sides of the centre. Its estimate is
  ``E = (P(a) + P(b) + 1) >> 1``, where ``a < 0`` and ``b > 0`` are the values of ``t`` of the nearest such samples.
- Its gradient is ``G = sum over t = -2..1 of |P(t + 1) - P(t)|``.
- The result is the estimate of the usable direction with the smallest gradient. Equal gradients are resolved in the
  order horizontal, vertical, falling, rising. Every output position has at least one usable direction.

The colours of window positions are those of the unextended positions, which edge extension preserves.

With ``Ireg`` and ``Iraw`` the two results and ``c'`` the confidence of block ``(y >> 2, x >> 4)``:

``v = (c' * Ireg + (16 - c') * Iraw + 8) >> 4``

and ``v`` is then scaled back by ``INV[co(x, y)]``.

Output order
------------

Output row ``y`` carries ``W`` pixels as ``W / 2`` beats in column order, ``tdata[11:0]`` the even column. ``tlast`` marks
the last beat of each row and ``tuser`` the first beat of the stripe. Rows leave in order 0 to ``R - 1``.

Pipeline and memories
---------------------

Ring of line buffers
~~~~~~~~~~~~~~~~~~~~

Ten ``fakeram_256x128`` form the ring, one row each. Row ``y`` lives in buffer ``y mod 10``. A word holds ten scaled
subpixels (bits ``12j + 11 .. 12j``, ``j`` = 0 to 9, in column order) and bits 127:120 are zero, so word ``a`` of a row
holds columns ``10a`` to ``10a + 9`` and a 2,560-wide row uses 256 words.

Output row ``y`` needs rows ``y - 4`` to ``y + 5``. The writer fills row ``y + 5`` while the reader is on output row
``y``, and it may go on into row ``y + 6`` (buffer of row ``y - 4``) only behind the reader. Word by word:

- the writer may write word ``a`` of row ``r`` once the reader has taken word ``a`` of output row ``r - 6`` for the last
  time;
- the reader may take word ``a`` of output row ``y`` once the writer has written word ``a`` of row ``y + 5`` (or the row
  is past the end of the stripe, where edge extension reads an older row).

The input may therefore run up to one row ahead of the output, which absorbs output stalls. ``s_axis_tready`` falls when
the packer's word could not be written under the first rule.

Each buffer sees one write and one read every five cycles at most. The ring controller issues reads and writes on its own
schedule, never gated by the output stall. A read is issued only when the read register of the collar is free, and the
collar loads it in the cycle after the macro's read and holds the word until the window takes it. A write and a read of
the same buffer never share a cycle: reads of all ten buffers are issued together, and a write waits one cycle if it
meets them.

SRAM collars
~~~~~~~~~~~~

Each macro sits behind a collar (``rmsc_lb_sram``, ``rmsc_map_sram``) with input registers and a read register beside its
pins. A request in the cycle before edge ``t`` is registered at ``t``, the macro is clocked with it at ``t + 1``, and the
read register takes the word at ``t + 2`` and holds it until the next read. In BIST the input registers take the BIST
controller's requests and the collar compares its read register with the expected data.

Synthesis merges the ten line buffers' address and write-data input registers into one set of 259 flops, because
the ten collars register the same signals. The merge is kept. The registers are equal by function, and the BIST mode
meets setup and hold at every SRAM pin at both corners with them (run r26b, below). Each macro keeps its own compare,
pass and fail flag and first-fail log, so BIST still reports every macro on its own. Keeping the sets apart would cost
about 1,500 flops and 0.8 points of utilization over the frozen outline.

Column stream
~~~~~~~~~~~~~

The window (``rmsc_window``) unpacks one column pair of all ten rows each cycle in which the pipeline advances: column
pair ``c`` (columns ``2c`` and ``2c + 1``) of rows ``y - 4`` to ``y + 5``, after the row rotation and vertical edge
extension. Within a stripe the pairs follow one another without a gap, across row ends too. After the last pair of a
stripe the pipeline advances with empty pairs until it has drained. Each pair carries its position (``c``, ``y``) and
flags for the first and last pair of a row and of the stripe.

Advance
~~~~~~~

A stall never fans out from a port. ``m_axis_tready`` only pops the five-entry output FIFO and reaches no register
outside it. The FIFO's room, counting the beats in flight, and the window's next word are combined into one registered
advance enable, which is replicated and drives the clock-gate enables of every pipeline unit. When it is low every
pipeline register holds.

The room is taken from registers alone, so it cannot count a pop in the same cycle. It assumes that the sink takes
nothing at this edge or the next, and the fifth entry covers that cycle. A sink that drops ``tready`` for ``n`` cycles
then still costs ``n`` cycles.

Disparity latency
~~~~~~~~~~~~~~~~~

The disparity of a block must reach the resampler within 12 cycles of the block's last column pair entering the
estimator. The plan budgeted the 12 cycles as below. The RTL needs 10, because the smoothing and the tap decode fold into
the stages around them (``scripts/check_latency.sh`` measures it):

=====================================================  ======
step                                                   cycles
=====================================================  ======
search reach, the pair right of the block              1
last absolute differences and accumulation             2
minimum of each axis, compare tree                     2
eighth-subpixel refinement, 3-bit quotient             3
smoothing with the block row above, prefetched         2
disparity register, replicated, and tap-select decode  2
=====================================================  ======

The resampler's delay line holds the window from the block's first pair until its disparity is ready, 8 pairs for the
block plus the latency, and then keeps the four pairs of the filter's left reach behind it. Each stage holds nine rows by
two subpixels (216 flops), and the RTL has 21 stages.

Sequencer
~~~~~~~~~

The sequencer counts rows and column pairs, marks the first output row of each block row (``y mod 4 = 0``) for the
estimator and chooses the map SRAM by the block row's parity. Output starts once rows 0 to 5 are written (rows above the
stripe come from edge extension), which gives the reader a row of slack over the writer, and after the last input row
the last five output rows drain with no input.

The block is busy from the beat that starts a stripe until the stripe's last output beat is taken, and idle otherwise. A
new stripe's first beat is taken only once the window has read the previous stripe's last pair, so the ring always holds
one stripe and row ``y`` of the stripe lives in buffer ``y mod 10``. Configuration written over AHB is copied into the
pixel domain only between stripes, and a stripe always runs with the values it started with. BIST is granted only while
idle, and a pending BIST request is granted before a waiting stripe.

Floorplan
---------

The block is a 2:1 rectangle of 336.6 x 168.3 um (56,650 um2), long side east-west, fixed at RTL freeze. The ten line
buffers stand in one row along the north edge, the two map SRAMs are stacked at the east end of that row, and the logic
fills the core below and between them. Pins sit on the edge of their interface, so pixels enter in the west and leave in
the east. The figures below come from run r26b, the released database, whose placement is run r26's, unless a line names
another run.

Outline and utilization
~~~~~~~~~~~~~~~~~~~~~~~

The outline was sized so that cells, taps and macros fill 54% of the core at placement. The core is inset by 2.16 um on
every side (eight rows), and the floorplan trims it to whole rows and sites. Run r06, on the frozen RTL, placed 29,349
um2 of cells, taps and macros, scan stitching and repair included, and reached 54.5% in the first outline of 334.8 x
167.4 um. Holding that area to 54% needs a core of 29,349 / 0.54 = 54,350 um2. A 2:1 outline of width ``W`` has a core
of about (``W`` - 4.32) x (``W`` / 2 - 4.32), which reaches that area at ``W`` = 336.2 um. The outline was set at 336.6
um.

From run r09 on, synthesis leaves out five AO and OA masters (RMSC physical implementation, section Scan). On the RTL
of commit 6065043 that gives 89,236 cells in run r26, against 87,856 in runs r07 and r08, and 19 um2 less at placement
than run r06:

================================  ======  ==========
placed in run r26                 count   area (um2)
================================  ======  ==========
``fakeram_256x128``, 16.72 x 84   10      14,044.8
``fakeram7_256x32``, 8.36 x 42    2       702.2
standard cells                    88,885  14,306.6
tap and end cap cells             9,494   276.8
total                                     29,330.4
core, 332.26 x 163.89 um                  54,454.4
utilization                               53.9%
================================  ======  ==========

The die area stays inside the specification's frozen range (56,600 to 56,700 um2), and the utilization is just under
54%. Our floorplan check (``make check-floorplan``) passes every item on run r26's placed database. Up to release
1.5 the placement took 29,592 um2 (54.3%, runs r16 to r19), and the check missed that item alone.

The rows that remain after the macros and their halos cover 35,615 um2. In run r09, whose standard cells took 14,568 um2
against run r26's 14,307, the logic fills 41.7% of them, against the placer's target density of 0.60. The rows below
the SRAM row (25,778 um2) hold 11,285 um2 of cells, and those between the macros (9,837 um2) hold 3,560 um2.

SRAM row
~~~~~~~~

Each line buffer has its 267 signal pins on M4 along one 84 um edge: 128 read data, 128 write data, eight address bits,
two enables and the clock. M1 to M4 are blocked over the whole macro. The row is built in five pairs whose pin edges
face a shared channel, so that a pair's pins and the cells that drive them meet in one place. The left macro of each
pair is mirrored (``MY``) and the right one is not (``R0``). The map SRAMs are stacked at the east end, both ``R0``,
with their 75 signal pins facing west across a channel of their own.

=========================================  ==========================================
size                                       value
=========================================  ==========================================
line buffer, width x height                16.72 x 84.00 um
map SRAM, width x height                   8.36 x 42.00 um
channel inside each pair                   12.00 um
channel between ``u_lb9`` and the maps     12.00 um
gap west of each pair                      16.94 um
halo around every macro                    2.00 um
gap between the two map SRAMs              2.16 um (the halo in whole rows; commit 843c56b, abutted up to run r15)
south edge of the row                      81.84 um from the die's south edge
north edge of the row                      165.84 um, 0.21 um below the core's edge
=========================================  ==========================================

The gap is what the core width leaves once the five pairs and the maps are placed, spread evenly west of each pair:
(332.26 - 5 x (2 x 16.72 + 12) - 12 - 8.36) / 5 = 16.94 um. The plan allowed channels of 10 to 15 um. At 12 um a channel
keeps 8 um of rows between the two halos for the cells at the pins. Its vertical tracks (333 on M3, 250 on M5 and 187 on
M7) outnumber the 534 signal pins of a pair, and M5 to M7 also pass over the macros. Run r26b has the macros at these
lower-left corners:

==========  ===========  ======  ======  =========
macro       orientation  x (um)  y (um)  pins face
==========  ===========  ======  ======  =========
``u_lb0``   MY           19.10   81.84   east
``u_lb1``   R0           47.82   81.84   west
``u_lb2``   MY           81.48   81.84   east
``u_lb3``   R0           110.20  81.84   west
``u_lb4``   MY           143.86  81.84   east
``u_lb5``   R0           172.58  81.84   west
``u_lb6``   MY           206.24  81.84   east
``u_lb7``   R0           234.96  81.84   west
``u_lb8``   MY           268.62  81.84   east
``u_lb9``   R0           297.34  81.84   west
``u_map1``  R0           326.06  79.68   west
``u_map0``  R0           326.06  123.84  west
==========  ===========  ======  ======  =========

From commit 843c56b the lower map SRAM, ``u_map1``, stands 2.16 um below ``u_map0`` rather than abutted. Abutted, the
upper macro's first pin (``rd_out[0]``, an M4 rectangle 0.048 um above its south edge) lay 0.048 um from the lower
macro's M4 obstruction, where wide M4 needs 0.072 um; it was the one marker that run r15's router left.

Placement has no regions or fences, so the timing-driven placer decides where each unit goes. Synthesis flattens the
design and renames most cells, and the table below counts only the cells that keep their unit's name, mostly registers
(medians in run r26b's final database). The interpolator and the output FIFO settle at the east end and the register
block along the south edge, as the plan has them. The estimator settles under the western pairs rather than beside the
map SRAMs, the TAP near the middle of the block rather than at its south edge, and the resampler and the window spread
along most of the width.

=================  =====  ================  ================
unit               cells  median x (um)     median y (um)
=================  =====  ================  ================
``u_in_stream``    496    72                132
``u_window``       2,813  137               89
``u_disparity``    2,344  53                39
``u_resampler``    6,779  149               51
``u_interp``       1,740  273               20
``u_out_stream``   161    320               27
``u_regs``         243    121               8
``u_tap``          216    156               67
=================  =====  ================  ================

Pins
~~~~

Every pin lies on the edge of its interface. The west and east groups stay below the SRAM row, up to 5 um short of its
halo. Each group is kept together and in order, with at least four tracks between pins.

=================  ======  =====  ===================  ====================  ============
interface          edge    layer  allowed span (um)    run r26b (um)         pins
=================  ======  =====  ===================  ====================  ============
pixel input        west    M4     10 to 74 up          68.3 to 73.9          30
Bayer output       east    M4     10 to 74 up          64.7 to 69.9          28
AHB-Lite           south   M5     33 to 185 along      165.5 to 182.4        89
test               south   M5     201 to 302 along     201.2 to 208.7        40
=================  ======  =====  ===================  ====================  ============

The pixel input group holds ``pix_clk`` and ``pix_rst_n``, and the AHB-Lite group ``fab_clk`` and ``fab_rst_n``. The
test group holds the JTAG and scan ports, ``test_mode`` and ``scan_en``.

Routing layers
~~~~~~~~~~~~~~

Signals route on M2 to M7 and clocks on M4 to M7, inside the specification's M1 to M7. M1 holds the cells' pins and
rails. M8 and M9 carry the supply alone. Global routing keeps half of M2, 40% of M3 and 20% of M4 to M7 in reserve, so
that pin access on M2 and M3 has room and vertical demand moves up to M5. Run r26's global routing had no overflow and
used M2 to 39%, M3 to 36%, M4 to 23%, M5 to 8%, M6 to 13% and M7 to 0.2%. Clock wires are estimated as M5 during
placement and the tree.

Power grid
----------

The supply comes from bumps at a 50 um pitch in a VDD and VSS checkerboard over the block. Each bump feeds the M9 straps
of its own net under its 25 um pad. M8 and M9 are wide power-only straps, and M7, M6 and M5 take the supply down to the
M1 and M2 rails. Over each SRAM a denser set of M5 straps reaches the macro's M4 supply pins.

=====  ==========  ===========  =====================  ============================
layer  direction   width (um)   pitch per net (um)     straps per net, run r26b
=====  ==========  ===========  =====================  ============================
M1     horizontal  0.018        0.54 (every row edge)  304
M2     horizontal  0.018        0.54 (every row edge)  304
M5     vertical    0.12         5.4, and 2.16 over     146
                                the SRAMs
M6     horizontal  0.288        5.4                    31
M7     vertical    0.544        10.8                   31
M8     horizontal  1.6          5.0                    33
M9     vertical    1.6          5.0                    66 VDD, 67 VSS
=====  ==========  ===========  =====================  ============================

Vias join M1 to M2, M2 to M5, and each pair of neighbouring layers above. The V6 and V8 arrays are spread to 78 nm and
114 nm cut pitch, because the default arrays break the kit's spacing and wire rules. M8 and M9 are 64% supply metal.

The bumps sit at (25 + 50i, 25 + 50j) um from the south-west corner, for i from 0 to 6 and j from 0 to 2, with VDD where
i + j is even. That gives 11 VDD and 10 VSS bumps. Each pad covers five M9 straps of its net, and the analysis feeds
each of those at five points 5 um apart. The two VDD bumps on the east edge cover four straps, since the fifth would
lie outside the block, so the analysis has 265 VDD and 250 VSS feed points.

Drop budget
~~~~~~~~~~~

The specification allows a static drop of 3% per rail at 1.25 times peak power, 18.9 mV of the 0.63 V supply at the slow
corner. Static drop is linear in current, so at peak power the limit is 3% / 1.25 = 2.4% (15.1 mV), which is the figure
that sign-off holds. Peak is the remosaic workload, because our power comparison (``make power-compare``, on the netlist
synthesized before run r09) finds concurrent BIST on all twelve SRAMs below it. Each 256x128 counts 4.0 mW and each
256x32 the larger of 1.5 mW and its Liberty power.

The analysis places ideal supplies at the bump feed points, so it measures the block's own grid. The drop above the
bumps (package, bumps and the chip's grid) adds to it and must fit in the same 2.4%. The locked limit gives the whole
2.4% to the block and reserves no share for the levels above. What the block leaves is the chip's share, given per rail
in the integration notes (RMSC integration notes, section Power).

Sign-off's power and IR checks on run r26b's final database measured 100.3 mW on the workload at the slow corner, of
which 46.3 mW in the SRAMs and 12.2 mW of clock. That is 159 mA at peak and 199 mA at 1.25 times peak, about 18 mA for
each VDD bump. Both rails pass:

=====  ===================  ==========================  =======================
rail   drop at peak, r26b   worst point (um)            limit at peak
=====  ===================  ==========================  =======================
VDD    9.5 mV, 1.51%        45.1, 115.8                 15.1 mV, 2.4%
VSS    7.5 mV, 1.19%        330.2, 144.6                15.1 mV, 2.4%
=====  ===================  ==========================  =======================

VDD is the worse rail and keeps 5.6 mV (0.89 point) of its limit. At 1.25 times peak its drop is 1.89% against the
specification's 3%. Both worst points lie in the SRAM row, which is where the plan expected the limit to bind. The VDD
point is the clock buffer of ``u_lb1`` (``u_lb1.u_ram_clock_buffer``) in the channel between ``u_lb0`` and ``u_lb1``,
and the VSS point is on ``u_map0`` at the east end of the row.

Each line buffer counts 3.99 to 4.01 mW in run r26b, its 3.18 to 3.20 mW of Liberty power in the workload plus the
0.81 mW of ``power.macro_mw``, in 1,404 um2 (2.85 W/mm2). The two map SRAMs draw 3.16 mW each in 351 um2 (9.0 W/mm2).
The rest of the core averages 1.4 W/mm2 (54.0 mW in 39,707 um2).

These figures are estimates. They rest on the kit's typical-only SRAM views and on the specification's SRAM power. The
flow's own IR run (``make ir``), with every signal toggling in a fifth of its cycles, gave 0.71% (VDD) and 0.98% (VSS)
at peak on run r26's placed database.

Clocks, resets and modes
------------------------

The three clocks are asynchronous to each other, and ``fab_clk`` must not be faster than ``pix_clk``. Every crossing
goes through a two-flop synchronizer or is held data qualified by one.

=============  ===================================================================================================
reset          what it does
=============  ===================================================================================================
``pix_rst_n``  Resets the pixel logic. It asserts asynchronously and releases through ``rmsc_reset_sync``. While it is
               low ``s_axis_tready`` and ``m_axis_tvalid`` are forced low by the raw reset, so they fall at once.
               A stripe in progress is lost. The configuration registers keep their values. ``STATUS.BUSY``, the BIST
               fields of ``STATUS``, ``BIST_FAIL`` and ``STRIPES`` read 0 until the release, and a BIST run in
               progress is abandoned (its status reads not done).
``fab_rst_n``  AHB HRESETn, used directly as a synchronous reset of the register block. Registers return to their
               reset values, and a stripe in progress runs on with the configuration it started with. No transfer is
               taken while it is low, and a transfer in the first cycle after release is taken.
``trst_n``     Resets the TAP controller, the instruction register (IDCODE) and the BIST start request, all
               asynchronously, so the TAP is inactive after power-up even with ``tck`` stopped. A BIST run in
               progress completes. A Shift-IR that starts on the first ``tck`` after release works.
=============  ===================================================================================================

In test mode (``test_mode`` = 1) a static mux selects ``tck`` for ``pix_clk`` and for ``fab_clk``, so shift and capture
both run at 100 MHz. Clock gates take ``scan_en`` on their test enable. Capture is timed with ``scan_en`` free, because
it switches between the last shift and the capture of every pattern, so its paths to the scan flops and clock gates
are timed there on the test port budget.

=========  ===========  =========  ===========  ===========================
mode       test_mode    scan_en    BIST         clocks
=========  ===========  =========  ===========  ===========================
func       0            0          idle         pix_clk, fab_clk, tck
shift      1            1          idle         tck
capture    1            0          idle         tck
bist       0            0          running      pix_clk, fab_clk, tck
=========  ===========  =========  ===========  ===========================

Clock trees
-----------

Each clock has a tree of its own, rooted at its port. ``pix_clk`` and ``fab_clk`` first pass a static mux
(``u_pix_clock_mux``, ``u_fab_clock_mux``, an ``AO22x2`` with an inverter on the select), which hands both trees to
``tck`` when ``test_mode`` is 1. The trees are built by OpenROAD's tree builder from LVT buffers (``BUFx12`` at the
root, ``BUFx4`` to ``BUFx12`` below) and are routed on M4 to M7.

The pixel and fabric trees are built down to leaf clusters, so that a clock gate is a leaf driver of the register tree
and not the root of a subtree of its own. The tree stage runs these steps in order.

#. The SRAM clock pins are taken off the clock net, because the builder would give the macros a tree of their own,
   well apart in time from the registers that feed them.
#. Every register of the pixel and fabric trees is put in a leaf cluster, bisected by place until it holds at most 24
   registers within 30 um (half perimeter; 60 um for a cluster of under six). A gated cluster gets a copy of its gate,
   an ``ICGx5`` in its middle, and a free cluster gets a ``BUFx5``. A cluster loads its driver with 8 to 16 fF, which
   these cells drive with no buffer below, and their clock pins load the tree with 2.1 fF and 0.6 fF.
#. The builder builds one tree a clock down to the cluster drivers' clock pins, with the cluster nets skipped, no
   dummy loads and a fanout limit of 8. Without the limit it hung up to 25 leaf buffers on one net of its last level,
   and those branches came 100 ps late. With it, 291 dummy loads narrowed the spread by 2 ps, so they are left out.
#. A register or a cluster driver that the builder left on a net above the leaves gets a ``BUFx4`` leaf buffer beside
   it. A register there saw 85 ps of clock slew at the typical corner (run r08), and a cluster driver there clocks its
   registers a whole buffer early.
#. A register more than 40 um from its leaf buffer moves to a sibling leaf of the same parent net that is at most
   three quarters as far, which closed two registers' 62.3 ps of clock slew in run r17.
#. Each cluster driver is swapped among masters of its input load (``ICGx5`` to ``ICGx2``, ``BUFx5`` or ``BUFx3``) to
   the one that brings its registers' mean arrival nearest the median of all drivers, while its registers' clock slew
   stays under 70 ps at the slow corner.
#. The fabric tree is delayed to the pixel tree's insertion delay by ``BUFx4`` stages after its mux, until the two
   mean arrivals lie within 25 ps. In test mode both trees hang on ``tck``, and every fabric-to-pixel path in capture
   would otherwise need the whole difference in hold buffers. The AHB port budgets count from the mean clock arrival,
   so they lose nothing.
#. Each SRAM gets a ``BUFx8``, fed from the tree net nearest its clock pin among those that feed cluster drivers or
   from one of the two nets above it, whichever puts the pin nearest 80 ps ahead of the SRAM's collar registers. The
   buffer sits beside the driver of that net and drives the wire to the pin. Fed from the leaf net of most of its
   collar registers, as in release 1.5, the buffers of ``u_lb8`` and ``u_lb9`` were clocked 129 ps after their
   collars (run r22), and with the buffer at the pin its wire made every cluster on the feeding net up to 60 ps late
   (run r23).

Setup and hold are repaired after these steps. The clock cells of run r26b's final database, found by following the
clock nets from the three clock ports, are below. The hold ECO made seven of them SLVT (six ``tck`` leaf buffers and
one fabric cluster driver), and they are counted with their LVT masters.

=====================================  ===================  ==============================================
cell                                   count                role
=====================================  ===================  ==============================================
``ICGx5``, ``ICGx4``, ``ICGx3``,       774, 27, 143, 175    the 51 clock gates and their 1,068 copies, one
``ICGx2``                                                   for each gated leaf cluster
``BUFx5``, ``BUFx3``                   241, 49              drivers of the free leaf clusters (280 on
                                                            ``pix_clk``, 10 on ``fab_clk``)
``BUFx12``                             191                  tree buffers (177 on ``pix_clk``, 3 on
                                                            ``fab_clk``, 11 on ``tck``)
``BUFx8``                              520                  leaf buffers of the tree (497 on ``pix_clk``,
                                                            23 on ``tck``)
``BUFx12``                             11                   the builder's latency balancing on ``tck``
``BUFx4``                              11                   delay stages of the fabric tree
``BUFx8``                              12                   SRAM clock buffers
``BUFx4``                              3                    leaf buffers of drivers above the leaves
``BUFx10``, ``BUFx12f`` (SLVT)         1, 1                 input buffers from ``pix_clk`` to its mux
``AO22x2``, ``INVx1``                  2, 2                 test clock muxes
``INVx1``                              1                    inverted ``tck`` for ``tdo`` and ``tdo_en``
=====================================  ===================  ==============================================

The 51 gates drive 13,261 registers in 1,119 clusters, 11.9 on average. The largest are ``u_disparity.u_gate``
(2,189 registers in 140 clusters), ``u_resampler.u_gate`` (1,837 in 146) and ``u_interp.u_clock_gate`` (1,646 in
128). The free clusters hold 3,146 pixel and 179 fabric registers. Release 1.5 hung each of its 916 gate copies on the
free tree with two levels of ``BUFx12`` below it, and its workload drew 28.2 mW of clock power against run r26b's
12.2 mW.

The fabric tree's 11 delay stages in run r26 brought its mean arrival from 179.1 ps to 458.0 ps, against the pixel
tree's 472.3 ps (late arrivals at the slow corner with placement parasitics, taken while the tree stage ran). The two
means end 14.3 ps apart, inside the 25 ps window.

Insertion delay and skew
~~~~~~~~~~~~~~~~~~~~~~~~

The table gives each clock's latency in the functional mode as the mean of its early and late arrival, so that the
derates drop out, with placement estimates for the wires. The figures come from the clock report script
(``make clock-report``), which the sign-off steps ran on run r26b's final database.

=========  ======  =========  ========================  =========
clock      corner  registers  min / mean / max          skew
=========  ======  =========  ========================  =========
pix_clk    slow    16,407     405.1 / 425.0 / 445.5     40.4
SRAMs      slow    12         404.7 / 416.5 / 449.3
fab_clk    slow    179        420.7 / 429.4 / 433.0     12.4
tck        slow    215        480.6 / 490.0 / 509.4     28.8
pix_clk    fast    16,407     248.5 / 260.9 / 275.9     27.4
SRAMs      fast    12         261.2 / 272.1 / 303.1
fab_clk    fast    179        240.7 / 246.1 / 248.4     7.7
tck        fast    215        278.4 / 283.5 / 297.2     18.8
=========  ======  =========  ========================  =========

All figures are in ps. The pixel and fabric trees share one mean insertion delay within 5 ps at the slow corner, and
``tck`` arrives 65 ps later. The pixel tree spreads its registers over 40.4 ps. Sign-off bounds the port registers
alone, each within 5% of the period from its clock's mean arrival (44.4 ps for ``pix_clk``, 93.8 ps for ``fab_clk``
and 500 ps for ``tck``). On run r26b's final database the pixel port register furthest from the mean lies 10.8 ps from
it at the slow corner, 33.7 ps inside the bound, and sign-off's clock check passed 32 of 32 items over every mode and
corner.

The tree stage's own skew report (run r26, after the SRAM clock buffers and before repair, with ``test_mode`` free,
uncertainty included and CRPR taken off) gives a setup skew of 103.1 ps on ``pix_clk``, 77.3 ps on ``fab_clk`` and
478.8 ps on ``tck``. The ``pix_clk`` figure pairs a register with the clock pin of a gate copy, which drives its
cluster and is therefore clocked early by design. The ``tck`` figure holds that clock's 300 ps of setup uncertainty,
and its worst pair starts at a lockup latch.

SRAM clock leads
~~~~~~~~~~~~~~~~

The lead is the mean late arrival of an SRAM's collar registers less the late arrival at its clock pin, as the tree
stage measured it in run r26. The tree stage reports the registers' mean and the lead, and the pin's arrival below is
their difference. The flow aims at 80 ps, within the 60 to 100 ps of the plan.

=============  =========================  =====================  =========
SRAM           registers' mean (ps)       clock pin (ps)         lead (ps)
=============  =========================  =====================  =========
``u_lb0``      474.7                      455.2                  19.5
``u_lb1``      473.9                      448.8                  25.1
``u_lb2``      474.7                      469.0                  5.7
``u_lb3``      474.2                      457.5                  16.7
``u_lb4``      473.0                      464.3                  8.7
``u_lb5``      475.1                      453.5                  21.6
``u_lb6``      472.3                      449.9                  22.4
``u_lb7``      471.8                      460.8                  11.0
``u_lb8``      473.7                      461.0                  12.7
``u_lb9``      475.5                      466.8                  8.7
``u_map0``     474.3                      495.7                  -21.4
``u_map1``     475.4                      453.4                  22.0
=============  =========================  =====================  =========

No SRAM reached the aim. Eleven clock pins lead their registers by 5.7 to 25.1 ps, and the pin of ``u_map0`` arrives
21.4 ps after its registers. The twelve buffers hang on five tree nets, one for each pair of line
buffers, and the pair ``u_lb8`` and ``u_lb9`` shares ``clknet_5_31_0_pix_clock`` with both map SRAMs.

The lead was planned so that the macros' input hold would need no string of hold buffers. As built, the short leads
cost no timing. The worst slack over all SRAM input pins in run r26b, with parasitics extracted from the final
database (``make final-timing``), is:

=================  ==================  ==================  ==================  ==================
mode               setup, slow (ps)    hold, slow (ps)     setup, fast (ps)    hold, fast (ps)
=================  ==================  ==================  ==================  ==================
func, bist         132.8               77.7                432.1               9.9
shift, capture     8,970.6             77.7                9,269.9             9.9
=================  ==================  ==================  ==================  ==================

Every SRAM pin meets setup and hold in every mode at both corners, so the leads stay as built and the plan's 60 to
100 ps is not pursued further. The worst setup pins are the write data of ``u_map1``. The thinnest hold is at the fast
corner on the chip enable of ``u_lb1`` (9.9 ps), with that of ``u_lb5`` next at 13.4 ps. These slacks are
estimates, because the SRAM model has a typical corner alone. ``make final-timing`` reports them on every routed
database and fails on a negative one.

Production test
---------------

Scan is full, with 16 chains ordered by placement and balanced to within 2%, and a lockup latch where a chain changes
clock domain. Reset-synchronizer flops and the TAP's asynchronously reset flops stay off the chains.

Memory BIST runs March C- on all twelve SRAMs at once at ``pix_clk``:
``{⇕(w0); ⇑(r0, w1); ⇑(r1, w0); ⇓(r0, w1); ⇓(r1, w0); ⇕(r0)}``, ten operations a word, 2,560 operations in all. It is
started through the TAP (instruction ``BIST_CTRL``) and is taken only while the block is idle; a stripe that arrives
during BIST waits with ``s_axis_tready`` low. A run starts on a rise of the synchronized request seen by the pixel domain;
the detector resets to the request's current value, so a request left at 1 across ``pix_rst_n`` does not start a run.
A rise during a run is ignored. The results (done, pass, log) clear at the start of a run and on ``pix_rst_n``; a read that
races ``pix_rst_n`` may see done with pass at 0, never a false pass. Each collar reports pass or fail, the first failing address and the lowest
failing bit of that word. There are no spare rows or columns, so nothing is repaired. BIST leaves the SRAM contents
undefined, which no later stripe depends on.

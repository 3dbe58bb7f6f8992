RMSC integration notes
======================

RMSC is a quad-pixel remosaic engine with phase-disparity compensation, delivered as one flat hard block in ASAP7. It
takes one vertical stripe of a quad-Bayer frame at a time, two 12-bit subpixels a cycle at 1.125 GHz, and returns the
stripe as standard Bayer at two pixels a cycle. Ten 256x128 SRAMs hold the line buffers and two 256x32 SRAMs the
disparity map. Configuration sits on an AHB-Lite slave at 533 MHz, and production test uses 16 scan chains and memory
BIST under the block's own JTAG TAP at 100 MHz. The ISP carries two instances and gives each a stripe in turn.

The outline is 336.6 by 168.3 um (56,650 um2), with the SRAMs in one row along the north edge and the logic below them.
Run r26b's database (stage ``final``, the database of release 1.6) gives SIGNOFF PASS, and the block is signed off
on it. Run r26b is run r26's layout with the final stage run again at commit 0fb4d60, which renames the nets that
shared their names with instances. Run r27 rebuilt the same database byte for byte with one ``make signoff`` from an
empty build folder. Pin and strap positions come from its abstract, port timing, power and IR drop from
the sign-off run on it, the SDC and timing model figures from the hand-off views written from it, and the clock, scan
and BIST figures from our own checks on the same database and its netlist. Open items are listed in the block's front
page (RMSC remosaic engine, section What is closed and what is open).

Ports and budgets
-----------------

Each interface has its pins on one edge. A budget is the share of the clock period that belongs to logic outside the
block: an input may arrive that long after the clock edge, and an output must be captured that long before the next
one. Budgets count from the mean clock arrival at the block's port registers, and every minimum is 0 ns.

.. list-table::
   :header-rows: 1
   :widths: 18 7 41 9 25

   * - interface
     - edge
     - ports
     - clock
     - budget
   * - pixel input, AXI4-Stream
     - west
     - ``s_axis_tdata[23:0]``, ``s_axis_tvalid``, ``s_axis_tlast``, ``s_axis_tuser`` in, ``s_axis_tready`` out
     - ``pix_clk``
     - 400 ps in, 400 ps out
   * - pixel clock and reset
     - west
     - ``pix_clk``, ``pix_rst_n``
     -
     - ``pix_rst_n`` asynchronous, 888.88 ps from the port to the reset synchronizer
   * - Bayer output, AXI4-Stream
     - east
     - ``m_axis_tdata[23:0]``, ``m_axis_tvalid``, ``m_axis_tlast``, ``m_axis_tuser`` out, ``m_axis_tready`` in
     - ``pix_clk``
     - 578 ps out, 578 ps in
   * - AHB-Lite slave and interrupt
     - south
     - ``fab_clk``, ``fab_rst_n``, ``ahb_hsel``, ``ahb_haddr[11:0]``, ``ahb_htrans[1:0]``, ``ahb_hwrite``,
       ``ahb_hsize[2:0]``, ``ahb_hwdata[31:0]``, ``ahb_hready`` in, ``ahb_hreadyout``, ``ahb_hrdata[31:0]``,
       ``ahb_hresp``, ``ahb_irq`` out
     - ``fab_clk``
     - 938.05 ps (50%) in and out, ``fab_rst_n`` included
   * - JTAG
     - south
     - ``tck``, ``trst_n``, ``tms``, ``tdi`` in, ``tdo``, ``tdo_en`` out
     - ``tck``
     - 4,000 ps (40%) in and out
   * - scan and test mode
     - south
     - ``test_mode``, ``scan_en``, ``scan_in[15:0]`` in, ``scan_out[15:0]`` out
     - ``tck``
     - 4,000 ps (40%) in and out

In scan shift and capture every port is timed against ``tck`` at 40% of its period. The budgets assume a
``BUFx2_ASAP7_75t_L`` driving each input and 10 fF on each output. What the ports carry, cycle by cycle, is in the
interface specification.

The pins lie in short groups. In run r26b's abstract the pixel input, its clock and its reset are on M4 at 68.3 to
73.9 um up the west edge, and the Bayer output is on M4 at 64.7 to 69.9 um up the east edge. On the south edge, on M5,
the AHB group spans 165.5 to 182.4 um from the west corner and the test group 201.2 to 208.7 um.

On run r26b's database every port path meets setup and hold in every mode at the slow, typical and fast corners, and
sign-off's slack check passed all 96 of its items. The smallest setup margins at the ports are at the slow corner in
the functional and BIST modes. They are 46.9 ps from ``m_axis_tready`` into an ``m_axis_tdata`` register, 51.9 ps
from ``s_axis_tvalid`` into the input stream's row counter, 65.9 ps from the ``m_axis_tdata`` registers to their pins
and 67.9 ps on the bound from ``pix_rst_n`` to ``m_axis_tvalid``. The smallest hold margin at a port is 2.4 ps in
shift and capture (``ahb_hwdata``, fast corner) and 7.6 ps in the functional and BIST modes (``s_axis_tuser``, fast
corner).

Clocks
------

The three clocks are asynchronous to each other. The top needs no phase relation between them, but ``fab_clk`` must
not be faster than ``pix_clk``, because each configuration register crosses to the pixel domain as a toggle that holds
each level for only two ``fab_clk`` cycles. Every crossing inside the block goes through a synchronizer or is held data
qualified by one, and is bounded inside the block.

.. list-table::
   :header-rows: 1
   :widths: 12 14 14 18 42

   * - clock
     - frequency
     - period
     - setup uncertainty
     - mean insertion delay, slow corner (run r26b)
   * - ``pix_clk``
     - 1.125 GHz
     - 888.88 ps
     - 26.7 ps
     - 425.0 ps at the registers (40.4 ps spread), 416.5 ps at the SRAM clock pins
   * - ``fab_clk``
     - 533 MHz
     - 1,876.1 ps
     - 56.3 ps
     - 429.4 ps
   * - ``tck``
     - 100 MHz
     - 10,000 ps
     - 300 ps
     - 490.0 ps

Hold uncertainty is 8 ps on every clock, and on-chip variation is 5%. The insertion delays were reported on run
r26b's final database with placement estimates for the wires. The fabric tree is delayed on purpose to match the pixel
tree, so that the two agree in test mode, where both run on ``tck``. ``tdo`` and ``tdo_en`` change on the falling
edge of ``tck``, and so do the instruction and the BIST start request, in Update-IR and Update-DR.

Resets
------

All three resets are active low, and each resets its own domain. The table gives what a reset does when it is asserted
alone, with the other two domains running.

.. list-table::
   :header-rows: 1
   :widths: 11 30 59

   * - reset
     - assertion and release
     - effect when asserted alone
   * - ``pix_rst_n``
     - asserts asynchronously, releases on the second ``pix_clk`` edge through the reset synchronizer
     - ``s_axis_tready`` and ``m_axis_tvalid`` fall at once, with or without a clock, and stay low until the pixel
       logic is out of reset. A stripe in progress is lost, and so may be a ``DONE`` or ``FRAME_ERR`` event that has
       not yet shown in ``STATUS``. The configuration registers keep their values. ``STATUS.BUSY`` reads 0 within 4
       ``fab_clk`` cycles, and the BIST fields of ``STATUS``, ``BIST_FAIL`` and ``STRIPES`` read 0 within 5 and
       stay 0 through the release. A BIST run is abandoned and its results clear.
   * - ``fab_rst_n``
     - AHB HRESETn, used directly as a synchronous reset, so it must be released synchronously to ``fab_clk``
     - The registers return to their reset values. A running stripe goes on with the configuration it started with,
       and the next stripe takes the reset values. No transfer is taken while it is low, and a transfer in the first
       cycle after release is taken.
   * - ``trst_n``
     - asynchronous, released in step with ``tck`` (recovery and removal timed against it)
     - The TAP goes to Test-Logic-Reset with IDCODE selected, the BIST start request clears, and ``tdo`` and
       ``tdo_en`` go low, all without a ``tck`` edge. A BIST run in progress completes, and a run already requested
       still starts (see the interface specification, section JTAG). A Shift-IR that starts on the first ``tck``
       after release works.

The pixel and fabric logic reset synchronously, so their clocks must run while the reset is low. ``pix_rst_n`` must
also be held low for more than three ``fab_clk`` cycles, because after a shorter reset ``STRIPES`` and the BIST fields
can show their old values again after the release. The simulations hold ``pix_rst_n`` low for at least 20 ``pix_clk``
cycles and ``fab_rst_n`` for at least six ``fab_clk`` cycles, and shorter resets have not been simulated. ``trst_n``
must be pulsed at power-up even where the TAP is never used, with ``tck`` held low, so that the BIST start request
cannot come up set. The bench pulses it for 25 ns.

No order of release is required. The bench releases each reset alone while the other two domains run, and checks an
access in the first cycle after each. Registers may be written while ``pix_rst_n`` is still low, because the pixel
domain copies every register before its first stripe after reset. A BIST request that is already set when
``pix_rst_n`` is released starts no run, because a run starts only on a rise of the request. At power-up the bench
pulses ``trst_n`` first, then releases ``pix_rst_n``, then ``fab_rst_n``.

Modes
-----

Two pins set the mode. ``test_mode`` selects ``tck`` in place of ``pix_clk`` and ``fab_clk`` through a static mux at
each of those clock ports, and ``scan_en`` switches the scan flops to their scan input and opens every clock gate.

=========  ===========  =========  ===========  ===============================================
mode       test_mode    scan_en    BIST         clocks used
=========  ===========  =========  ===========  ===============================================
func       0            0          idle         ``pix_clk``, ``fab_clk``, ``tck`` if the TAP is used
shift      1            1          idle         ``tck`` at 100 MHz
capture    1            0          idle         ``tck`` at 100 MHz
bist       0            0          running      ``pix_clk``, ``tck``, and ``fab_clk`` to read ``STATUS``
=========  ===========  =========  ===========  ===============================================

In the application ``test_mode``, ``scan_en`` and ``scan_in[15:0]`` are tied low. Because the clock mux is a plain AO22
cell, ``test_mode`` must change only while the clocks are stopped, to avoid a short clock pulse. In test mode the pixel
reset synchronizer is bypassed, and ``pix_rst_n`` then resets the pixel logic directly.

Stripes
-------

A stripe's origin in the frame and its width must both be multiples of 16 columns, so that every stripe shares the
frame's block grid. Neighbouring stripes overlap by 64 columns, and 32 output columns are discarded at each inner
stripe edge, so that each frame column is kept from exactly one stripe. For example, a first stripe of 2,560 columns
keeps columns 0 to 2,527, and the second starts at column 2,496 and keeps columns from 2,528 on. Each further stripe of
full width adds 2,496 columns. At the outer edges of the frame nothing is discarded, and the block's own edge
extension applies.

The overlap is needed because the block extends the columns at each edge of a stripe. The horizontal disparity search
reads one column pair beyond its block, and the filters reach ten columns beyond a pixel, so the blocks beside an
inner edge see extended columns instead of the neighbour's. The reference model's test cuts stripes from a wider
one and finds differences up to 18 columns in from a cut and none from column 32 on. That test runs at ``H_SEARCH``
3 and 4. The block is built with 2, whose reach is no larger, and that setting is not in the test.

Stripes run the full frame height, which must be a multiple of 4 from 8 to 16,380 rows. Each stripe starts afresh, and
the first block row is smoothed against itself, so stripes can go to either instance in any order.

Before a stripe the ISP programs ``WIDTH``, ``HEIGHT``, ``CONF_SHIFT``, the three gains and their inverses, and sets
``CTRL.ENABLE``. Every stripe of a frame must use the same gains and ``CONF_SHIFT``, or the kept columns no longer
match those of one wide stripe. A write while a stripe runs applies to the next stripe. At least 16 ``pix_clk`` cycles
must pass between the ``fab_clk`` edge that ends the last write's data phase and the stripe's ``tuser`` beat. The gains
come from the ISP's white-balance statistics. ``GAIN`` scales each colour down to the level of the weakest, so that it
lies from 65 to 256 and no highlight clips, and ``INV`` is its reciprocal (65536 / ``GAIN``, rounded, at most 1008).

Output starts once the first six rows of a stripe have been written, and the last five rows drain with no input. A new
stripe's first beat is taken only once the window has read the previous stripe's last column pair. From the first
output beat of a stripe to its last the block sustains two pixels a cycle (2.0 in the workload of run r26b's
sign-off), and a sink that drops ``m_axis_tready`` for ``n`` cycles costs ``n`` cycles.

Power
-----

The block's supply pins are its VDD and VSS straps on M8 and M9, which carry power only. Coordinates below are strap
centres from the block's south-west corner, read from the abstract of run r26b's final database.

=====  ==========  ======  ==========================  ==========================  ===============
layer  direction   width   VDD centres                 VSS centres                 straps per net
=====  ==========  ======  ==========================  ==========================  ===============
M8     horizontal  1.6 um  y = 5.66 um + 5 um steps    y = 3.16 um + 5 um steps    33
M9     vertical    1.6 um  x = 5.66 um + 5 um steps    x = 3.16 um + 5 um steps    66 VDD, 67 VSS
=====  ==========  ======  ==========================  ==========================  ===============

Below them, straps on M7, M6 and M5 take the supply down to the M1 and M2 rails, and denser M5 straps over each SRAM
reach its M4 supply pins.

Power comes from bumps at a 50 um pitch in a VDD and VSS checkerboard. The block's analysis places 25 um pads at
(25 + 50i, 25 + 50j) um from its south-west corner, for i from 0 to 6 and j from 0 to 2, with VDD where i + j is even.
That gives 11 VDD and 10 VSS bumps over the block. Each bump feeds the M9 straps of its own net under its pad. The
chip's bump grid must fall on these positions, or the block's drop has to be analysed again with the real ones.

The block owns every layer from M1 to M7 over its whole outline. It routes signals on M2 to M7 (clocks from M4), M1
holds the cells' pins and rails, and the supply grid uses M1, M2 and M5 to M9 with vias through M3 and M4. The top must
not route over the block on M1 to M7, which the abstract obstructs. M8 and M9 over the block carry the block's straps
and nothing else.

The specification limits the static drop to 3% per rail at 1.25 times peak power. Static drop is linear in current, so
this is 2.4% at peak. The limit covers the whole path from the supply to the cells, and the drop of the levels above
the block, up to its bump feed points, adds to the block's own. Peak power is that of the remosaic workload, which our
power comparison finds above concurrent BIST on all twelve SRAMs. Sign-off's power and IR checks of run r26b (inside the
whole sign-off run on its database) measured 100.3 mW at the slow corner (46.3 mW of it in the SRAMs), about 159 mA at
0.63 V. The drop was computed with ideal supplies at the bump feed points.

=====  ======================  ==================  ========================
rail   block, run r26b         limit at peak       left for the levels above
=====  ======================  ==================  ========================
VDD    9.51 mV, 1.51%          15.1 mV, 2.4%       5.6 mV, 0.89%
VSS    7.48 mV, 1.19%          15.1 mV, 2.4%       7.6 mV, 1.21%
=====  ======================  ==================  ========================

All three columns are at peak power. At 1.25 times peak each figure is 25% higher, and the shares stay the same. The
block's figures are estimates (see below).

Test access
-----------

TAP
~~~

The block has its own IEEE 1149.1 TAP with a 4-bit instruction register, whose Capture-IR value is ``0001``. IDCODE is
selected after Test-Logic-Reset. The chip can put it in series with other TAPs or behind its own TAP selection.
``tdo_en`` is high while ``tdo`` carries data, in Shift-IR and Shift-DR.

=============  ======  ======================================================================================
instruction    code    data register
=============  ======  ======================================================================================
IDCODE         0001    32 bits, ``0x1A5C0C0B``
BIST_CTRL      0100    1 bit. Update-DR with 1 requests a BIST run, and with 0 clears the request.
                       The request changes on the falling edge of ``tck`` in Update-DR.
BIST_STATUS    0101    194 bits, the BIST result and the fail log of every SRAM, shifted out LSB first
BYPASS         1111    1 bit, also selected by every unlisted code
=============  ======  ======================================================================================

Memory BIST
~~~~~~~~~~~

BIST runs March C- on all twelve SRAMs at once, at speed on ``pix_clk``, so the pixel clock must run and
``pix_rst_n`` must be high for the whole run. ``tck`` only carries the request and the result. A tester runs it as
follows:

#. Load BIST_CTRL and update it with 1. A stripe in progress finishes first, and a stripe offered during the run waits
   with ``s_axis_tready`` low.
#. Load BIST_STATUS and capture it until bit 0 (done) reads 1. A run takes 2,560 ``pix_clk`` cycles (about 2.3 us),
   and the interface specification (section JTAG) bounds the time until done can be captured.
#. Read bit 1 (pass), and the log of any failing SRAM.
#. Load BIST_CTRL and update it with 0, because the next run starts only on a new rise of the request.

The results are held until the next run starts or ``pix_rst_n`` is asserted. Before done, pass and the log fields
read 0. The same done and pass also show in ``STATUS`` over AHB, and the fail bits in ``BIST_FAIL``.

.. list-table::
   :header-rows: 1
   :widths: 46 24 30

   * - result
     - BIST_STATUS bits
     - AHB
   * - done
     - 0
     - ``STATUS.BIST_DONE``
   * - pass, all twelve SRAMs
     - 1
     - ``STATUS.BIST_PASS``
   * - SRAM ``m``: lowest failing bit of the first failing word
     - ``2 + 16m`` to ``8 + 16m``
     -
   * - SRAM ``m``: first failing address
     - ``9 + 16m`` to ``16 + 16m``
     -
   * - SRAM ``m``: failed
     - ``17 + 16m``
     - ``BIST_FAIL`` bit ``m``

SRAMs 0 to 9 are the line buffers ``u_lb0`` to ``u_lb9`` (bits 0 to 127), and 10 and 11 the map SRAMs ``u_map0`` and
``u_map1`` (bits 0 to 31). The SRAMs have no spare rows or columns, so a failing SRAM is logged by address and bit and
the part is rejected. In run r26b the BIST simulation on the final netlist passed on all twelve SRAMs. With bit 5 of
word 77 stuck at 1 in the model of ``u_lb3`` it reported SRAM 3 failing at address 77, bit 5, and the other eleven
passing.

Scan
~~~~

The block has full scan on 16 chains, ordered by placement and stitched after global placement. In run r26b they hold
16,766 scan flops, 1,047 to 1,049 on each chain (0.19% apart), so a full load takes 1,049 shifts, about 10.5 us at
100 MHz. A lockup latch (``DLLx1``) sits wherever a chain changes clock domain. There are 22 in run r26b, two each on
chains 4 to 9 and one on each other chain, and two of them are upsized to ``DLLx2`` in its final netlist.
Kept off the chains are the two flops of the pixel reset synchronizer and the eleven TAP flops that ``trst_n`` resets.
Every chain ends on a run of ``tck`` flops of the TAP, so ``scan_out`` is launched on ``tck`` in every mode.

Every scan flop (``SDFHx1``) passes its inverted output to the next, so ``scan_out`` shows the bit shifted into
``scan_in`` inverted when the chain length is odd. Lockup latches do not invert.

=======  ===========================  ==============================
length   chains (run r26b)            ``scan_out`` against ``scan_in``
=======  ===========================  ==============================
1,047    0, 4, 6, 8, 12               inverted
1,048    1, 2, 5, 9 to 11, 13, 14     true
1,049    3, 7, 15                     inverted
=======  ===========================  ==============================

The stitch writes each chain's length, latch count and parity to its chain report. In run r26b a shift through every
chain of the final netlist passed (2,181 shifts), and the same netlist with chain 3 cut 500 flops before
``scan_out[3]`` failed on chain 3 alone. The shift simulation holds all three resets inactive. No ATPG patterns have
been made for the block, and capture has been timed but not simulated.

Hand-off views
--------------

.. list-table::
   :header-rows: 1
   :widths: 16 60 24

   * - view
     - content
     - corners and modes
   * - GDS
     - the layout with fill. The SRAMs are empty cells, because the kit's SRAM macros have no layout.
     -
   * - LEF abstract
     - outline, signal pins on M4 and M5, VDD and VSS as their M8 and M9 straps, M1 to M7 obstructed over the whole
       outline
     -
   * - Liberty
     - timing model of the ports
     - slow and fast, functional mode
   * - netlist
     - Verilog, with and without the physical cells (fill, taps)
     -
   * - SPEF
     - parasitics of the routed database
     - slow and fast
   * - SDC
     - one standalone file for each mode and corner, with the port budgets written out as plain delays
     - ``func``, ``shift``, ``capture``, ``bist``; slow and fast

``make handoff`` writes the views from the routed database into ``build/handoff/`` and reads each one back:
``rmsc.gds``, ``rmsc.lef``, ``rmsc_slow.lib`` and ``rmsc_fast.lib``, ``rmsc.v`` (no physical cells) and
``rmsc_physical.v`` (every cell, with supply connections), ``rmsc_slow.spef`` and ``rmsc_fast.spef``, and
``rmsc_<mode>_<corner>.sdc``. The kit's extraction rules hold one RC corner, so both SPEF files are the same
extraction. Each timing model is written in a session of its own corner, from an SDC without ``set_driving_cell``, so
that the fast model does not carry the slow corner's clock-to-output and the clock port's driver is not counted into
every arc.

The block's own SDC counts every port budget from the mean clock arrival at the port registers, through a procedure
of the sign-off tool that picks a reference register near the mean. The standalone SDC cannot call it, so each delay
is written out as the budget plus that register's clock arrival with parasitics, late for ``-max`` and early for
``-min``: input delays add the arrival and output delays subtract it. The arrival differs by corner, hence one file a
corner. For example, on the database of release 1.6 (run r26b) in the functional mode at the slow corner the ``pix_clk``
reference arrives at 381.8 ps early and 438.3 ps late, so the ``s_axis_*`` input delay is 400 + 438.3 = 838.3 ps
(max) and 0 + 381.8 ps (min), and the Bayer output delay is 578 - 438.3 = 139.7 ps (max). The bound from
``pix_rst_n`` to the two handshake outputs ignores clock latency in the block's SDC and is rewritten the same way in
the functional and BIST files, at 888.88 - 438.3 = 450.6 ps. ``build/handoff/sdc_derivation.txt`` lists every
substituted value with its reference register. The numbers hold for the database they were written from, so the files
are rebuilt with every new database.

The read-back places a wrapper that instantiates the block from its LEF and Liberty in OpenROAD, routes its ports and
times it, and times the netlist and SPEF against each standalone SDC, whose slacks must equal the block's own within
rounding. Each read-back fails on a damaged view (``make handoff-check-bad``). The timing model covers the functional
mode only, has no power data and no derate inside, and gives each output one delay table from its longest path, so
hold at ``ahb_hrdata`` reads 108.2 to 339.0 ps optimistic there at the slow corner (run r26b). Nine ``ahb_hrdata`` bits
that are tied low have no arc.

Estimates from the SRAM models
------------------------------

The kit's SRAM views have a single, typical corner (0.7 V, 25 C), and the slow and fast analyses both use it. The
constraints derate SRAM cell delays by 10% either way, twice the margin of the standard cells. Every slack at an SRAM
pin is therefore an estimate.

Power and IR drop rest on the specification's per-SRAM figures. Each 256x128 counts 3.99 to 4.01 mW in the workload of
run r26b, its Liberty power of 3.18 to 3.20 mW plus 0.81 mW. Each 256x32 counts its Liberty power, about 3.2 mW at
full clock, which is more than the specification's 1.5 mW. The activity comes from a simulation without cell delays,
so glitch power is left out. The power of run r26b (100.3 mW) and its drops (1.51% and 1.19%) are estimates for these
reasons.

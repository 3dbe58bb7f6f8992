RMSC interface specification
============================

This is what a user of RMSC sees at its ports and registers. It is written to be verified from: every number a testbench
needs is here or in the algorithm of the RMSC remosaic engine specification.

Ports
-----

=====================  =====  =======  ==========  ===========================================================
port                   dir    width    clock       meaning
=====================  =====  =======  ==========  ===========================================================
``pix_clk``            in     1                    pixel clock, 1.125 GHz
``pix_rst_n``          in     1        async       pixel-domain reset, active low
``s_axis_tdata``       in     24       pix_clk     two subpixels, column ``2c`` in bits 11:0
``s_axis_tvalid``      in     1        pix_clk     AXI4-Stream valid
``s_axis_tready``      out    1        pix_clk     AXI4-Stream ready
``s_axis_tlast``       in     1        pix_clk     last beat of a row
``s_axis_tuser``       in     1        pix_clk     first beat of a stripe
``m_axis_tdata``       out    24       pix_clk     two Bayer pixels, column ``2c`` in bits 11:0
``m_axis_tvalid``      out    1        pix_clk     AXI4-Stream valid
``m_axis_tready``      in     1        pix_clk     AXI4-Stream ready
``m_axis_tlast``       out    1        pix_clk     last beat of a row
``m_axis_tuser``       out    1        pix_clk     first beat of a stripe
``fab_clk``            in     1                    AHB clock, 533 MHz, no faster than ``pix_clk``
``fab_rst_n``          in     1        fab_clk     HRESETn, released synchronously by the fabric
``ahb_hsel``           in     1        fab_clk     AHB-Lite slave select
``ahb_haddr``          in     12       fab_clk     byte address
``ahb_htrans``         in     2        fab_clk     transfer type
``ahb_hwrite``         in     1        fab_clk     write
``ahb_hsize``          in     3        fab_clk     transfer size
``ahb_hwdata``         in     32       fab_clk     write data
``ahb_hready``         in     1        fab_clk     bus ready
``ahb_hreadyout``      out    1        fab_clk     slave ready
``ahb_hrdata``         out    32       fab_clk     read data
``ahb_hresp``          out    1        fab_clk     error response
``ahb_irq``            out    1        fab_clk     interrupt, level, active high
``tck``                in     1                    JTAG clock, 100 MHz, also the scan clock
``trst_n``             in     1        async       JTAG reset, active low
``tms``                in     1        tck         JTAG mode select
``tdi``                in     1        tck         JTAG data in
``tdo``                out    1        tck         JTAG data out, changes on the falling edge
``tdo_en``             out    1        tck         high while ``tdo`` carries data
``test_mode``          in     1        static      1 in scan shift and capture
``scan_en``            in     1        tck         scan shift enable
``scan_in``            in     16       tck         scan chain inputs
``scan_out``           out    16       tck         scan chain outputs
=====================  =====  =======  ==========  ===========================================================

In functional use ``test_mode``, ``scan_en`` and ``scan_in`` are held at 0.

Pixel input
-----------

A stripe is ``R`` rows of ``W / 2`` beats, with ``W`` and ``R`` taken from ``WIDTH`` and ``HEIGHT`` when the stripe
starts. The first beat carries ``tuser`` and the last beat of each row ``tlast``. A beat is taken on each edge with
``tvalid`` and ``tready`` high.

The block counts beats itself. A ``tlast`` on any other beat than the last of a row, a missing ``tlast`` on that beat, or a
``tuser`` after the first beat sets ``STATUS.FRAME_ERR``, and the beat is taken as counted. While no stripe is in progress,
beats without ``tuser`` are taken and dropped, and each sets ``FRAME_ERR``. A beat with ``tuser`` starts a stripe when
``CTRL.ENABLE`` is 1. With ``ENABLE`` at 0, ``s_axis_tready`` stays low between stripes.

``s_axis_tready`` is low while ``pix_rst_n`` is low, while BIST runs, while the line buffers have no room (the input
may run one row ahead of the output), after a stripe's last beat until the window has read that stripe's last pair, and while a configuration write waits to
be copied into the pixel domain, which happens only when the whole pipeline is idle.

Bayer output
------------

Row ``y`` leaves as ``W / 2`` beats in column order, ``tlast`` on the last beat of the row and ``tuser`` on the first beat
of the stripe. The values follow the specification exactly. With ``m_axis_tready`` held high and the input offered at
its full rate the block sustains two pixels a cycle from the first output beat of a stripe to its last. A sink that drops ``tready`` for ``n`` cycles costs ``n``
cycles. ``m_axis_tvalid`` is low while ``pix_rst_n`` is low.

Registers
---------

The AHB-Lite slave takes 32-bit transfers (``hsize`` = 2) at word addresses. Other sizes, and any address not listed,
get a two-cycle ERROR response and have no effect. ``hreadyout`` is otherwise always high (zero wait states). Writes to
read-only fields are ignored, and bits outside the listed fields read 0 and ignore writes. Reset values apply after
``fab_rst_n``.

=======  ===============  ======  ==========  =============================================================
offset   name             access  reset       fields
=======  ===============  ======  ==========  =============================================================
0x000    ``ID``           RO      0x524D5343  ASCII "RMSC"
0x004    ``CTRL``         RW      0           0 ``ENABLE``, 1 ``IRQ_DONE_EN``, 2 ``IRQ_ERR_EN``
0x008    ``STATUS``       RO/W1C  0           0 ``BUSY`` (RO), 1 ``DONE`` (W1C), 2 ``FRAME_ERR`` (W1C),
                                              3 ``BIST_ACTIVE`` (RO), 4 ``BIST_DONE`` (RO), 5 ``BIST_PASS`` (RO)
0x00C    ``WIDTH``        RW      2560        11:0, columns; see below
0x010    ``HEIGHT``       RW      16          13:0, rows; see below
0x014    ``CONF_SHIFT``   RW      10          3:0
0x018    ``GAIN_R``       RW      256         9:0, eight fraction bits
0x01C    ``GAIN_G``       RW      256         9:0
0x020    ``GAIN_B``       RW      256         9:0
0x024    ``INV_R``        RW      256         9:0
0x028    ``INV_G``        RW      256         9:0
0x02C    ``INV_B``        RW      256         9:0
0x030    ``STRIPES``      RO      0           15:0, stripes completed since ``pix_rst_n``, wrapping
0x034    ``BIST_FAIL``    RO      0           11:0, one bit a macro (0 to 9 line buffers, 10 and 11 maps)
=======  ===============  ======  ==========  =============================================================

A write to ``WIDTH`` takes the field (bits 11:0), rounds it down to a multiple of 16 and clamps it to 32 to 2,560. A
write to ``HEIGHT`` takes bits 13:0, rounds them down to a multiple of 4 and clamps them to 8 to 16,380. Reads return the
stored value. ``GAIN`` should lie from 65 to 256 (see the specification, Colour normalisation).

``BUSY`` is 1 from the beat that starts a stripe until its last output beat is taken. ``BIST_ACTIVE`` is 1 from the
start of a run until done. A request that waits for a stripe does not show in it. The BIST fields of ``STATUS``
(``BIST_ACTIVE``, ``BIST_DONE`` and ``BIST_PASS``) change one at a time and pass through all 0 as a run starts and as
it ends, so a read at either moment can see all three at 0.

``STRIPES`` reads 0 from shortly after ``pix_rst_n`` is asserted (see Where requests meet) and counts from 0 again
after the release. After ``fab_rst_n`` alone the running stripe goes on with its values, the next stripe takes the
reset values, and ``STRIPES``, ``BIST_FAIL`` and the BIST fields of ``STATUS`` read 0 until at most 6 ``fab_clk`` plus
4 ``pix_clk`` cycles after ``fab_rst_n`` is released, before they show the pixel domain's values again.
``CTRL.ENABLE`` is a configuration register like the others and applies from the next stripe.

``ahb_irq`` is ``(DONE and IRQ_DONE_EN) or (FRAME_ERR and IRQ_ERR_EN)``. ``DONE`` sets when the last output beat of a
stripe is taken by the sink. A change in the pixel domain shows in ``STATUS`` and ``STRIPES`` within 8 ``pix_clk`` plus
13 ``fab_clk`` cycles, counted to the ``fab_clk`` edge that ends a read's data phase, and a read before then may return
the old value.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1
   :widths: 45 55

   * - case
     - outcome
   * - AHB write to a configuration register while a stripe runs
     - The register takes the value at once and reads it back. The running stripe keeps the values it started with, and the next stripe takes the new ones.
   * - AHB write less than 16 ``pix_clk`` cycles before the ``tuser`` beat is taken (counted from the ``fab_clk`` edge that ends the write's data phase)
     - Order free: the stripe runs with the old or the new value of each register written. A register written twice in consecutive ``fab_clk`` cycles may be taken as a mix of the bits of its two values. From 16 cycles on, the new value.
   * - W1C write to ``STATUS`` in the cycle its bit is set again
     - The new setting wins: the bit reads 1.
   * - BIST started (``BIST_CTRL``) while a stripe runs
     - BIST waits for the stripe to end, then runs. The stripe is unaffected.
   * - Stripe starts (``tuser``) while BIST runs
     - ``s_axis_tready`` stays low until BIST ends.
   * - BIST request and a ``tuser`` beat in the same idle cycle
     - BIST wins, and the stripe waits with ``s_axis_tready`` low.
   * - Second rise of the BIST request during a run
     - Ignored. The run goes on.
   * - AHB read of ``STATUS`` or ``STRIPES`` as the pixel side updates it
     - Order free: the old or the new value, never a mix.
   * - JTAG ``BIST_STATUS`` and AHB ``STATUS``/``BIST_FAIL`` read of the same result
     - Both read the same result registers, held once BIST is done. Before done, the fields read not done. The order of the two reads is free.
   * - SRAM read and write of one line buffer in one cycle
     - Never issued: the write waits one cycle.
   * - ``pix_rst_n`` while AHB or JTAG runs
     - The other domains carry on. ``STATUS.BUSY`` reads 0 within 4 ``fab_clk`` cycles, and the BIST fields of ``STATUS``, ``BIST_FAIL`` and ``STRIPES`` read 0 within 5. All of them stay 0 through the release. ``BIST_STATUS`` clears as well. A read that races the reset may see done with pass 0, never a false pass. A ``DONE`` or ``FRAME_ERR`` event that has not yet shown in ``STATUS`` when ``pix_rst_n`` falls may be lost.

JTAG
----

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Test-Logic-Reset, entered by ``trst_n`` or by TMS,
selects IDCODE and clears the BIST request.

=============  ======  =======================================================================================
instruction    code    data register
=============  ======  =======================================================================================
IDCODE         0001    32 bits, ``0x1A5C0C0B``
BIST_CTRL      0100    1 bit; Update-DR with 1 requests one BIST run, and with 0 clears the request. The
                       request changes on the falling edge of ``tck`` in Update-DR, so it stands even if ``tck``
                       stops low there. A run starts on each rise of the request. Outside a run, a rise that lasts
                       at least 2 ``pix_clk`` cycles starts one run once the block is idle, even if the request is
                       cleared (Update-DR with 0 or Test-Logic-Reset) before then, unless ``pix_rst_n`` is asserted
                       in between. Capture-DR loads the current request.
BIST_STATUS    0101    194 bits, captured: bit 0 done, bit 1 pass, then 16 bits for macro ``m`` (0 to 11)
                       from bit ``b = 2 + 16m``: ``b+6..b`` lowest failing bit, ``b+14..b+7`` failing address,
                       ``b+15`` fail. Pass and the log read 0 while done is 0. Shifted out LSB first.
BYPASS         1111    1 bit; also every unlisted code
=============  ======  =======================================================================================

BIST takes 2,560 operations, about 2.3 us at ``pix_clk``. On an idle block done rises at most 2,600 ``pix_clk``
cycles after the request rises on the falling edge of ``tck`` in Update-DR. ``BIST_STATUS`` captures it within 4
``tck`` cycles, and ``STATUS`` shows it within the crossing time given under Registers. A rise a little longer than one
``pix_clk`` cycle already starts a run in the RTL, because the request's two-flop synchronizer samples it on every
rising edge of ``pix_clk``, so the 2 cycles in the table leave margin for the crossing.

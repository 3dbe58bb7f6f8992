Design review
=============

The plan was reviewed before design work by reviewers who had only the requirements and the plan, and a second set of
cases came from a later reading of the same two. Each row gives the failing case, its severity, the fix (or why there is
none) and the test or run that covers it. Rows S1 to S3 came from the second set of cases, and rows A1 to A11 from the
review of the revised plan (phase images and colour scaling). Bench runs are those of ``tb/rmsc_tb.sv``
(``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 30 22

   * - ref
     - failing case
     - severity
     - fix
     - covered by
   * - R1
     - A window read is issued in the cycle before an output stall; the read register is stalled too and the word is
       lost, so ten subpixels and a block's disparity come out wrong.
     - serious
     - The ring controller reads on its own schedule, only when the collar's read register is free, and the read
       register loads in the cycle after the macro's read whatever the stall.
     - ``+test=stalls``: output stalls starting in each of the ten beats of a two-word period, every beat compared.
   * - R2
     - The platform's SRAM models OR a write into the old word, so row 10 over row 0 reads back both and March C- fails
       at its first w0 on a good netlist.
     - serious
     - Every simulation, and the sign-off tool, uses our own model of each macro: a write replaces the word and read
       data is valid only in the cycle after a read.
     - ``+test=jtag_bist`` passes on all twelve macros; ``+test=bist_fault`` reports the injected address and bit.
   * - R3
     - Moving every window subpixel by the output pixel's block needs three times the resampling rate at block edges.
     - serious
     - A subpixel takes the disparity of its own block column, so each column is resampled once.
     - ``+test=workload``: ``FIGURE bayer_pixels_per_cycle`` at least 2.0 on a scene whose disparity changes per block.
   * - R4
     - An AHB write in the first cycle after ``fab_rst_n`` rises, or a Shift-IR on the first ``tck`` after ``trst_n``
       rises, is lost behind a reset synchronizer.
     - serious
     - ``fab_rst_n`` is used directly as a synchronous reset; ``trst_n`` resets the TAP asynchronously, off the chains.
     - ``+test=resets``.
   * - R5
     - A synchronously reset ``s_axis_tready`` or ``m_axis_tvalid`` stays high for one edge after ``pix_rst_n`` falls,
       so a beat is taken or given during reset.
     - serious
     - Both are gated low by the raw, asynchronously asserted reset.
     - ``+test=resets``; the four-state start of a later milestone.
   * - R6
     - Block row 0 is smoothed against the other map SRAM, which holds an older stripe, BIST data or power-up X.
     - moderate
     - Block row 0 is smoothed against itself and reads no map.
     - ``+test=two_stripes`` and the stripe after BIST in ``+test=jtag_bist``, compared bit for bit.
   * - R7
     - The static drop over the macro row exceeds 3% at 1.25 times peak with point feeds.
     - serious
     - Bumps feed the M9 straps under each pad, M8 and M9 are wide and dense over the row, and the drop is run on the
       floorplan's grid before the outline is frozen.
     - The IR run on the placed grid (run r04: 0.99% and 1.53% at peak against 2.4%), then the sign-off ``ir`` check
       on the final database.
   * - R8
     - ``power.macro_mw`` adds to each macro's Liberty power, so entering 4.0 and 1.5 counts 7.2 and 4.7 mW.
     - moderate
     - ``macro_mw`` is set so that Liberty plus it gives 4.0 mW for each 256x128, and each 256x32 counts the larger of
       1.5 mW and its Liberty power.
     - The workload's power report, with each macro's total in the run record (not run yet; the placed IR run uses 5.0
       mW for each 256x128 at 1.25 times peak).
   * - R9
     - 1,384 SRAM inputs with 50 ps of hold need some 6,900 hold buffers, beyond the cell budget.
     - moderate
     - SRAM clock pins are hung on the register tree 60 to 100 ps ahead of their collar registers, and the collar
       budget is 7,000 cells.
     - Placed and routed cell counts in the run table, hold buffers counted (placed only so far: ``runs/runs.rst``).
   * - R10
     - An eighth-pixel disparity has no half phase; the FIFO's room must count beats in flight; the latency table had no
       spare.
     - minor
     - Halves are rounded apart; the room counts beats in flight; the search reach is a line of the latency table.
     - Model tests of odd eighths; ``+test=stalls`` one-cycle drop; ``scripts/check_latency.sh``.
   * - S1
     - Quad-Bayer colour and phase: shifting the subpixel rows as one image compares a top subpixel with the bottom one
       of the same quad (SAD 0 for any scene) and resamples across colours.
     - serious
     - The estimator compares separate phase images (left/right, top/bottom) sampled once per quad, at quarter-quad
       positions, with colours scaled to a common level at the input and back at the output. The horizontal filter
       reads only the subpixel's own colour and phase, four columns apart (reach eight columns). The vertical filter
       stays within two rows of its own phase image, which spans quads of two colours, because same-colour rows would
       need 13 line buffers.
     - Model tests (ramp shift found, flat field); ``+test=workload`` against the model. Still open: the vertical move
       leaks up to three quarters of the neighbouring colour on coloured edges (``signoff/pending``).
   * - S2
     - BIST can start by itself in the field: ``tck`` is idle, ``trst_n`` is pulsed with ``tck`` low, and a start flop
       with a synchronous reset keeps its random power-up value.
     - serious
     - The BIST start request resets asynchronously with ``trst_n``, like the TAP state and instruction register.
     - ``+test=jtag_bist``: power-up with ``tck`` stopped and ``trst_n`` pulsed, then a stripe runs with no BIST.
   * - S3
     - Stripe overlap that covers only the filter reach leaves seams, because block disparities near an inner stripe
       edge use extended columns and an offset block grid.
     - moderate
     - The integration notes require stripe origins and widths in multiples of 16 and 32 discarded columns at each inner
       stripe edge.
     - ``doc/integration.rst``; a model test that a stripe cut from a wider one agrees beyond 32 columns.
   * - A1
     - A blue gain of 2 (``GAIN_B`` 512) clips every scaled blue value above 2047, and the output of a highlight reads 2048.
     - serious
     - The ISP scales every colour down to the weakest, so ``GAIN`` is at most 256 and ``INV`` up to 1023; the rule is in the specification and the integration notes.
     - Model cases use gains of at most 256; the round-trip error bound is a model test.
   * - A2
     - The resampler's taps at two-column pitch alternate colours, so a red subpixel beside green texture moves 11% and the green one 47%.
     - serious
     - Horizontal taps at four-column pitch (own colour and phase), 32 phases. Vertical same-colour taps do not fit ten rows.
     - ``+test=workload`` against the model; the vertical part stays open (row S1).
   * - A3
     - With ``W`` mod 10 of 2 or 4 the window runs out of pairs at a row end, because a one-word read register cannot cover the read latency.
     - moderate
     - The window keeps the next row's first words ahead, so a row end costs no cycle.
     - ``+test=narrow`` (``W`` 32) and ``+test=flat`` (``W`` 64) rates; the workload rate.
   * - A4
     - The delay line counted 20 stages but forgot the filter's left reach and the interpolator's pairs.
     - minor
     - The specification counts the reach; the RTL's depth is given by its own parameter.
     - ``scripts/check_latency.sh``; bench comparison.
   * - A5
     - ``c = min(c_h, c_v)`` turns compensation off on a straight edge, where one axis has no minimum.
     - moderate
     - An axis with zero confidence is not moved, and the block's confidence is the larger of the two.
     - Model tests; ``+test=workload``.
   * - A6
     - Back-to-back stripes were not defined: a stripe accepted during the drain overwrote a row still needed.
     - moderate
     - A new stripe's first beat is taken only once the window has read the previous stripe's last pair.
     - ``+test=two_stripes``.
   * - A7
     - Two AHB writes in consecutive cycles could be copied into the pixel domain as a mix of bits.
     - moderate
     - Toggle-qualified copy, repeated when a later write arrives; a stripe starts only with a current copy. The bound is 16 ``pix_clk`` cycles.
     - ``+test=ahb``.
   * - A8
     - A BIST request left at 1 across ``pix_rst_n`` started an unrequested run.
     - minor
     - The edge detector resets to the request's current value.
     - ``+test=resets``.
   * - A9
     - ``pix_rst_n`` clears the results while the synchronized done is still 1, which can read as a pass.
     - moderate
     - Results and pass clear together, so a racing read sees pass 0, never a false pass.
     - ``+test=bist_fault``, phase "pix_rst_n racing the BIST result reads", in each of the three fault runs: after
       each of four failing runs, ``pix_rst_n`` falls 1.3 to 19.2 ns before a ``BIST_STATUS`` capture while
       ``STATUS`` and ``BIST_FAIL`` are read in every ``fab_clk`` cycle, and no read may show a pass.
   * - A10
     - Illegal ``WIDTH`` or ``HEIGHT`` values made the promised beat count impossible.
     - minor
     - Writes are rounded and clamped to the legal ranges.
     - ``+test=ahb``.
   * - A11
     - The BIST time was given as 2.9 us; 2,560 cycles at 1.125 GHz are 2.3 us.
     - minor
     - Corrected.
     - Interface specification.

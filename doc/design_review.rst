.. ==========================================================================
.. design_review.rst
.. Faults found in the plan and their cover
.. ==========================================================================

===========================================
Guillemot-DMS RGBW Demosaic: Design Review
===========================================

1 Findings
==========

The plan was reviewed against the requirements before design work, by
working concrete cases through it. A second reading of the plan added the
cases R-1 to R-5. The plan of the highlight-recovery revision was reviewed
in the same way, against the requirements, the specification and its plan
alone, before its RTL was written, and gave the cases HR-1 to HR-7. The
reviews of releases 1.0 and 1.1 gave the cases RR-1 to RR-3. The table
gives each failing case, its severity, the fix and the test or run that
covers it. A bench run is named by its plusarg (``+test=NAME``).

.. list-table::
   :header-rows: 1
   :widths: 6 34 8 28 24

   * - Case
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - DR-1
     - A start of frame between the writes of line width and frame height
       loads 1280 x 1536, the block waits for a row that never comes and
       loses four output rows.
     - Serious
     - The shadow loads the whole set only at the first start of frame after
       APPLY, and APPLY reads 1 until then (interface 3.3).
     - Bench ``apply``
   * - DR-2
     - A mirrored corner window (1918 x 1536, pixel (1535, 1917)) holds no R
       site when the mosaic phase is shifted by one row or one column, so the
       R sum and its W sum are zero and the reciprocal is undefined. A black
       area gives the same.
     - Serious
     - A zero W sum sets the ratio to 683 (1/3) and the weight to 15, so the
       solver supplies the channel (specification 3.2).
     - Bench ``borders`` (four width and four height residues, 1918 wide,
       black frame), model tests
   * - DR-3
     - After a 1920-wide frame, a 640-wide frame that starts 3360 cycles
       after the last pixel overwrites B1 during the flush and loses three
       output rows.
     - Serious
     - The vertical blanking is stated in cycles of the ending frame
       (``4L + 64``), and an earlier start of frame is discarded with
       EARLY_SOF (specification 5.1, 5.2).
     - Bench ``flush``
   * - DR-4
     - An asynchronous register reset that meets a shadow load, or a core
       reset during a status read, gives a torn or wrong value, and no
       sign-off check sees reset-domain crossings.
     - Serious
     - Registers read by the other domain are reset by a synchronous copy of
       their own reset, and the slave answers SLVERR for core-side
       registers while the core is in reset (interface 4).
     - Bench ``core_reset``, ``axil_reset``, ``both_resets``
   * - DR-5
     - Frame height 3, width or height 2, or a width above 2560 break the
       flush, the mirror or the buffer address, and ``WINDOW_COLS = 6`` has
       no centre.
     - Minor
     - Width 4 to 1920 and height 4 to 2048, SLVERR otherwise; the extra
       column at 6 lies east of the centre.
     - Bench ``ranges``
   * - DR-6
     - At 0.52 mm\ :sup:`2` of cells the core is 15 um too short for a
       column of five macros with three 120 um channels, and the plan put
       3:2 on the core instead of the outline.
     - Serious
     - The outline is derived first at 3:2, the core is inset by the ring,
       and channels (at least 80 um) and spine follow from the core.
     - Floorplan script and the floorplan check in CI
   * - DR-7
     - The spine would hold 80 to 90% density while the channels hold 23%.
     - Serious
     - Wide data is reduced in the spine; narrow arithmetic, delay registers
       and pixel ports go to the channels under regions at 65% or less.
     - Floorplan check in CI (fences at 0.48 after placement) and
       ``checks/density`` after routing, which reads 0.620 in the fence of
       ``u_buffer_b1``, 0.615 in west channel 1 and no region over 65% once
       the buffers at each fence join it (run R26, closed)
   * - DR-8
     - ``clk`` and ``axil_clk`` share no tree path, so 5% OCV on both
       insertions adds about 0.25 ns to every crossing.
     - Minor
     - The shadow and status registers sit beside the register file, with
       the ``axil_clk`` arrival target, and the hold padding is budgeted.
     - ``checks/clock_tree`` (``axil_clk`` mean 0.028 ns before the
       ``clk`` mean on the project's trunk, run R26) and sign-off hold at
       every corner (met, run R26)
   * - R-1
     - The synchronous reset of the cross-domain registers came from the
       asynchronous synchronizer output, so it fell at any point of the
       cycle and was not a timed path.
     - Serious
     - Each reset synchronizer also gives a copy from a flip-flop without
       asynchronous clear that samples its output, which asserts and
       releases at edges.
     - Bench ``core_reset``, ``axil_reset``; sign-off timing
   * - R-2
     - Skew between the ``clk`` and ``axil_clk`` ports was taken as zero, so
       a crossing padded to zero hold slack fails if ``axil_clk`` arrives
       0.2 ns late.
     - Serious
     - The integration notes bound the port skew, and the constraints add
       it to the uncertainty of paths between the two clocks.
     - Sign-off timing in ``func``
   * - R-3
     - In highlight recovery a corner window with no blue site averages zero
       sites, and the corner pixel takes a false colour.
     - Serious
     - For the average, columns 0 and ``W - 1`` take the sums and counts of
       the window one column inward, which holds a site of each colour
       (specification 8.4).
     - Bench ``hr_corners``
   * - R-4
     - A write of a new coefficient while APPLY is pending loads a mixed set.
     - Serious
     - Writes to the shadowed set answer SLVERR while APPLY reads 1.
     - Bench ``apply``
   * - R-5
     - Idle cycles inside a line were undefined, while the buffers worked in
       fixed cycles.
     - Serious
     - Every window, packer and counter advances on strobes only, and the
       last columns drain during blanking.
     - Bench ``idle``
   * - HR-1
     - The revision's estimate of 119,300 um2 adds 15.6% to the base's
       764,042 um2, so the revision reads 57.8% utilization and about 66%
       mean region density after repair, against the 8% and 54% planned.
     - Serious
     - The size stays an estimate on one base and one free area, the
       average may use any structure that matches the ``M[n]`` table, and
       the 65% density budget is the binding target (specification 8.3,
       8.10). The revision maps its registers to the Q-only flip-flop,
       which brings it to 54.33% (run HR28).
     - Layout of the revision (utilization and density check): utilization
       met at 54.33%; the density budget is open, with one region over in
       runs HR41 and HR50 (west channel 1 at 0.663), as in HR38 (west
       channel 2 at 0.659), after three in HR28 (worst 0.685)
   * - HR-2
     - At PR = 0, PC = 1, W = H = 5 and KNEE 3584, the own window of pixel
       (0, 0) in a flat field holds no B site. Its B blends from the
       fixed-ratio estimate and falls from 2718 at Wc = 3584 to 1205 at
       Wc = 3585, about 1,500 codes just above the knee.
     - Serious
     - At a highlight pixel a channel whose own window holds no site of its
       colour takes the average outright, with weight 256 (specification
       8.4, 8.5).
     - Bench ``hr_corners``
   * - HR-3
     - The pipeline looked up ``M[n]`` at time 1, before the ratio units
       gave ``n`` at time 2.
     - Minor
     - ``n`` depends only on position, mosaic phase and borders, so it is
       counted from the colour masks of the tag pipe and ``M[n]`` is looked
       up at time 1. ``S`` follows at time 2 and the multiply takes times 3
       and 4 (specification 8.8).
     - Bench ``hr_workload`` (stage alignment) and equivalence
   * - HR-4
     - The blend relied on an offset stage of the solver that was never
       defined, and at D = 0 its final shift was undefined.
     - Minor
     - For a highlight pixel the blended value replaces ``est_K`` on every
       path to the output, D = 0 included, so the output equals the blend
       exactly (specification 8.5, 8.8).
     - Bench ``hr_sweep`` with CONFIDENCE.BASE = 0 on a flat highlight
   * - HR-5
     - A write to ``CLIP_COUNT`` or ``FRAME_COUNT`` during a core reset had
       two answers, OKAY by interface 3.4 and 4.1 and SLVERR by the table
       of interface 5.
     - Minor
     - ``CLIP_COUNT`` answers every access as ``FRAME_COUNT`` does in the
       base. During a core reset a read answers SLVERR with data 0 and a
       write OKAY with no change (interface 3.4, 4.1, 5).
     - Bench ``hr_counter``
   * - HR-6
     - The capture of ``CLIP_COUNT`` was not pinned to a ``clk`` edge.
     - Minor
     - ``CLIP_COUNT`` is loaded at the edge at which ``FRAME_COUNT`` counts
       the frame, the first after the edge that presents the last beat, and
       the value includes that beat (interface 3.4).
     - Bench ``hr_counter``
   * - HR-7
     - Specification 8.3 gave ``n`` up to 9, while after the border rule the
       average sees 1 to 7.
     - Minor
     - The range after the border rule is 1 to 7 at ``WINDOW_COLS = 5`` and
       1 to 11 at 7, and the table keeps every entry up to 11
       (specification 8.3).
     - Bench ``hr_corners``
   * - RR-1
     - No run timed the scan enable. The flow's SDC false-paths ``scan_en``
       and both sign-off modes fixed it by case analysis, while in the
       base's tree database it reaches 6,472 sinks through up to 69 buffers
       in series.
     - Serious
     - Shift mode leaves ``scan_en`` free with a 0 to 10 ns input delay, so
       sign-off checks setup and hold from the port at 25 MHz at both
       corners. The revision's placement builds the enable as a tree, eight
       sinks to a driver (specification 7.2, integration notes 5).
     - Sign-off ``timing`` in shift mode on both released layouts, and
       ``make scan-enable-report``
   * - RR-2
     - A colour-to-W ratio above 4095/mant was clipped, because the scaled
       sum ``s`` kept 12 bits. A flat field of W 900 and colour 1350 gave
       R 1023, G 1350, B 1023 where two R and four B sites met.
     - Serious
     - ``s`` keeps 13 bits and the ratio is clamped at 4095, the Q1.11
       limit (specification 3.2).
     - Bench ``borders`` and ``hr_corners`` (flat fields at ratios 1.5
       and 1.9)
   * - RR-3
     - The synchronous copy of each reset had its own first stage, which
       could take the release one edge after the asynchronous chain. The
       readies then rose while the register file still sampled its reset,
       and a write answered OKAY was lost.
     - Serious
     - The synchronous copy is the synchronizer's output registered once
       more, so it always releases one edge later, and the readies and the
       pixel input wait for it (interface 4).
     - ``make check-reset-release``, which holds that stage over the first
       edge after the release

.. ==========================================================================
.. r33_rtl_repairs.rst
.. Layouts of the ratio and reset repairs
.. ==========================================================================

=============================================
R31 to R33 and HR39 to HR41: RTL Repairs
=============================================

1 Runs
======

Two faults of the RTL were mended in both revisions: the ratio units
clipped a colour-to-W ratio above 4095/mant, and a register write at the
end of a register reset could be answered OKAY and lost, because the two
copies of each reset came from separate first stages. Each revision was
laid out from synthesis for every RTL change, in fresh checkouts at eight
threads, with no change to the flow or its settings. The table gives the
runs.

======  ========  ===========================================  ====================
Run     Commit    RTL                                          Outcome
======  ========  ===========================================  ====================
R31     bc5da44   13-bit scaled sum, clamp ahead of the ratio  setup -2.33 ns
                  register; one first stage for both copies
HR39    bc5da44   the same                                     closed, not used
R32     97b2eff   clamp after the ratio register               closed; crossings
                                                               failed
HR40    97b2eff   the same                                     stopped in the ECO
R33     85ea174   synchronous copy from the synchronizer's     released
                  output, one edge later
HR41    85ea174   the same                                     released
======  ========  ===========================================  ====================

2 Ratio Path (R31)
==================

The mended ratio multiplies a 13-bit scaled sum by the 12-bit reciprocal,
and the first RTL selected 4095 from the product's top bit ahead of the
ratio register. R31's ECO reported::

   ECO electrical check 1: 41 pins over the limits, hold slack -0.049 ns, setup slack -0.827 ns
   ECO electrical check 3: 3 pins over the limits, hold slack 0.011 ns, setup slack -1.060 ns
   ECO electrical result: 0 pins over the limits, hold slack 0.020 ns, setup slack -2.330 ns

The worst endpoints were the ratio register of ``u_ratio_b``. The path in
the final report ran from ``scaled_raw_delay`` through the multiplier to
the product's top bit at 9.1 ns, and then through the clamp's select, which
drives all twelve ratio bits. Each ECO round gave that select net another
drive buffer in series with the one before, so the path grew from -0.83 ns
to -2.33 ns over five rounds (five ``eco_drive`` buffers of
``sg13g2_buf_16`` in a row in the final layout). Commit ``97b2eff``
registers the 13-bit ratio and applies the clamp after the register as an
OR into the estimate's multiplies, which gives the same values. R32's global
route then read a WNS of 0.00 ns against R31's -1.80 ns.

HR39 closed on the RTL of R31 (setup +0.082 ns and hold +0.020 ns after
its ECO, densest region 0.640), but it does not hold the later RTL and was
not signed off.

3 Reset Crossing (R32)
======================

R32 closed after its ECO (setup +0.052 ns, hold +0.021 ns), and
``make signoff`` in the project's checkout failed in one check::

   FAIL  crossings    4 of 5 items passed
         fail reset/rst_n: axil_rst_n to u_axil_reset.async_stage1: stage 1 of 2
         (u_axil_reset.async_stage1) must feed one flip-flop of its own clock and
         nothing else, and feeds u_axil_reset.async_stage2, u_axil_reset.sync_stage2, ...

Both copies of each reset sampled the synchronizer's first stage, so two
second stages could resolve a late first stage differently, which is the
fault that the mend set out to remove, one stage later. Commit ``85ea174``
takes the synchronous copy from the synchronizer's output through one more
flip-flop. It releases one edge after the asynchronous copy, and the
readies and the pixel input wait for it, so every port now accepts from the
fourth edge that samples its reset high (interface, section 4). The
crossings check passed on R33's synthesized netlist before the layout was
finished. R32's sign-off run was stopped in DRC, after every other check
but crossings had passed. HR40, on the RTL of R32, was stopped in its ECO
(setup -1.32 ns and then -0.15 ns in ``u_white_infill``) once the reset
change was known.

4 Tests
=======

Each fault has a test that failed before its mend:

- The cases ``borders`` and ``hr_corners`` carry flat 16 x 8 fields with
  colour at 1.5 and 1.9 times W under ``CONFIDENCE`` 0x00F. With the ratio
  unit of ``50e5dac`` the bench fails there (``borders``, frame 22,
  beat 0: R 3ff G 546 B 3ff where 546 is expected), and seven base and
  eight revision runs fail on expected values that the mend changed.
- ``make check-reset-release`` holds the synchronizer's first stage of the
  synchronous copy over the first edge after the release. On ``50e5dac``,
  with ``sync_stage1`` held, the write of 640 to ``LINE_WIDTH`` is answered
  OKAY and 0x10 reads 1920. With the readies made not to wait for the
  synchronous copy, it fails on a clean release.

The mutants of the new RTL left one more survivor, the leading-zero count of
the ratio unit at a W sum that leads at bit 2 (``ratio_unit.sv:217``). A
flat field of W 2 and colour 3 in the same two runs catches it.

5 Released Layouts
==================

The ECO of each layout reported::

   R33   ECO electrical check 1: 4 pins over the limits, hold slack -0.049 ns, setup slack 0.054 ns
         ECO electrical result: 0 pins over the limits, hold slack 0.020 ns, setup slack 0.006 ns
   HR41  ECO electrical check 1: 49 pins over the limits, hold slack 0.015 ns, setup slack -0.796 ns
         ECO electrical result: 0 pins over the limits, hold slack 0.020 ns, setup slack 0.050 ns

The table gives the sign-off figures of the two layouts, from ``make
signoff`` or the release run and the project's checks on the same
parasitics.

==========================  =========================  =========================
Figure                      R33                        HR41
==========================  =========================  =========================
Setup, slow, ``func``       +0.006 ns                  +0.050 ns
Hold, fast                  +0.020 ns                  +0.021 ns
Setup, slow, ``shift``      +21.209 ns                 +21.522 ns
Worst capacitance           279.7 fF of 300            294 fF of 300
Clock-pin slew, typical     104.7 ps                   198.1 ps (4 pins over)
Clock insertion, slow       2.277 to 2.791 ns          2.298 to 2.861 ns
Clock skew, slow            0.514 ns                   0.563 ns
IR drop, VDD and VSS        0.13% and 0.09%            0.09% and 0.08%
Power, typical              102.7 mW                   97.7 mW
Standard-cell area          915,936 um2                962,267 um2
Densest region              0.644 (fence of W1)        0.663 (west channel 1)
Cells, buffers and ties     40,801 (45,000 allowed)    48,199 (48,600 allowed)
aside
Release verdict             ``SIGNOFF PASS``, 30       ``SIGNOFF FAIL``, 29
                            passed                     passed, antenna and
                                                       clocks failed
==========================  =========================  =========================

HR41's release run failed two checks: one net over the antenna rule,
``eco_split_122766`` on Metal3 at ``u_buffer_b2.pack[59]`` (ratio 389.7
against 200), which the ECO split after the router's antenna repair, and
four clock pins over the 150 ps slew limit at the typical corner, worst
198.1 ps at ``u_frame_control.infill_west_edge[1]``. That pin's leaf net,
``clknet_4_9_0_u_frame_control.step_clk``, runs from its ``sg13g2_buf_8``
at (379, 132) um to sinks at (308, 620) and (815, 280) um, because the
flip-flops of the frame control's gated clock stand beside the windows
that they steer. Its densest region,
west channel 1, reads 0.663 against the project's budget of 65%; the route
stage added 0.8 points there (731 um2 of repeaters, resized drivers,
antenna diodes and hold cells, from ``flow/area_growth.py``). All three
stand in ``signoff/pending``. HR41 passed ``frozen`` against R33 (pins,
pin order and outline).

R33's setup slack is 6 ps, on a solver path (``u_solver.lead_delay[46]``
to ``u_solver.pixel[23]``), and R30 had 113 ps on the same RTL outside the
repairs. The margin is thin but met at sign-off with extracted parasitics
and 5% OCV.

6 Not Checked
=============

HR39 and R32 were not released, and their figures are the ECO's, not
sign-off's. R32's DRC did not finish. No ECO on HR41's routed database was
tried for its antenna net and its four clock pins, and only the worst
pin's leaf net was traced. ``make signoff`` was not run on HR41;
its release run stands in for it, and the project's checks ran on the
record run's parasitics. The ECO's stacking of drive buffers
in series on a net that still fails, seen in R31, is left in the flow,
since neither released layout needed it.

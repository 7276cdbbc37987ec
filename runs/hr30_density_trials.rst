.. ==========================================================================
.. hr30_density_trials.rst
.. Where the revision's area grows, and trials at the tree stage
.. ==========================================================================

==============================================
HR30 to HR37: Revision Area and Density Trials
==============================================

1 Growth of HR28
================

HR28's placement and tree stage were rebuilt on ``3528c07`` with its
release settings (``3_place.odb`` ``a95fafb`` and ``4_cts.odb`` ``a1557a5``,
the databases that HR28 routed). The regions after the tree stage follow
HR28's final layout within 0.003 (west channel 2 at 0.682 against 0.685),
so the trials below were judged there, before routing.
``flow/area_growth.py`` splits the cell area that each stage adds by kind
and by the density check's regions. From placement to the tree stage HR28
gained 100,511 um2::

   kind             cells  west_ch_1  west_ch_2     spine      total
   clock             2256       3642       2816     24607      49702
   hold and delay     929        180        686      2466      15170
   repeater          2046       2938       4614     14477      34851
   sized              224        116        118       236        787
   total                        6875       8234     41786     100511
   density points                7.4       11.4       4.9

The clock cells were 1,018 ``sg13g2_buf_8`` inside the tree builder's
levels (24,012 um2) and 650 ``sg13g2_buf_8`` leaves (15,332 um2), with 458
padding cells of the balance (about 4,600 um2) and 64 ``sg13g2_buf_16``
fanout splits (2,903 um2). The hold cells are 929 ``sg13g2_dlygate4sd3_1``,
about 10,800 um2 of them in the fences at the SRAM inputs. The repeaters
are mostly the ``wire`` buffers of the repair after the tree, 400 um apart
with a 60% slew and capacitance margin. In west channel 2 they sit on the
nets between the infill window and the capture and pack registers of B2
and B3, which cross the channel's whole length.

From synthesis to placement the revision gained 33,129 um2 of buffers,
24,632 um2 of them 3,394 ``sg13g2_buf_1`` of timing-driven placement, and
lost 53,314 um2 of the 7,346 tie cells that the resize hook shares. The
fences, sized at 0.60 of their cells with the ties counted, ended at 0.44
after placement and 0.56 to 0.59 after the tree, while the channels beside
them passed 0.65.

2 Trials
========

Each trial ran the tree stage from a placement of the revision and was
judged with ``checks/density.py`` on ``4_cts.odb``. Clock figures are the
flow's own estimate after the balance (latest arrival and skew of ``clk``
at the slow corner). Tree stages of HR30 to HR35, and HR37's trial before
its routed run, ran at four threads.

======  ============================================================  =======  ========  ======  ======  =============
Trial   Change against HR28                                           Util.    Densest   Over    Latest  Skew (ns)
======  ============================================================  =======  ========  ======  ======  =============
HR28    none (rebuilt)                                                0.637    0.682     3       2.490   0.318
HR30    enable tree; fences fitted to 0.63 with 25% growth            0.650    0.707     12      2.998   0.306
HR31    HR30 and ``-branching_point_buffers_distance 150``            0.660    0.723     15      3.248   0.299
HR32    HR30 and a 30% repair margin after the tree                   0.647    0.699     12      2.998   0.306
HR33    enable tree; ``sg13g2_buf_4`` at every tree level; 30%        0.629    0.657     2       2.910   0.365
HR34    enable tree; ``sg13g2_buf_4`` leaves only; 30%                0.630    0.660     1       2.642   0.326
HR35    HR34, fences fitted with 40% growth, ties over 120 um          0.629    0.646     0       2.554   0.303
HR37    HR35 and repeaters 500 um apart after the tree                0.623    0.646     0       2.554   0.303
======  ============================================================  =======  ========  ======  ======  =============

HR30's fences, six rows deep, were too small for what the tree adds (0.66
to 0.71), and its placement kept 11,000 um2 more buffers of timing-driven
placement than HR28's. Buffers at branch points only beyond 150 um (HR31)
gave a slower tree with more area. The repair margin alone (HR32) saved
4,300 um2. ``sg13g2_buf_4`` in place of ``sg13g2_buf_8`` at every level
(HR33) cut 15,600 um2 of buffers but put the latest register 0.42 ns later,
too close to the 3.0 ns insertion limit, so HR34 keeps ``sg13g2_buf_8``
above the leaves. HR35 sized the fences for 40% growth at 0.63 (seven rows,
730 um wide instead of 784) and shared ties over 120 um squares (1,206
left instead of 1,420), and every region stayed within 0.65 at the tree
stage, the densest the fence of ``u_buffer_w1`` at 0.646 and west channel 1
at 0.645. Its clock pins' slew at the typical corner was 123.9 ps by the
placement estimate, against 124.9 ps for HR28 at the same stage.

The enable tree replaces 1,086 buffers of timing-driven placement with
1,041 of its own (902 ``sg13g2_buf_1``, 121 ``sg13g2_buf_2``, 16
``sg13g2_buf_4``, 2 ``sg13g2_buf_8``), for 400 um2 less, and timing-driven
placement is unchanged by it: HR33's ``3_3_place_gp.odb`` equals HR28's.

HR37 took HR35's tree stage with the long nets repaired at 500 um instead
of 400. It cut 10,500 um2 more, most of it in the channels, which fell to
0.631 (west channel 1) and below, while the fences stayed at up to 0.646.
HR36 is HR35 routed, and HR37 was routed beside it.

3 Module Areas
==============

``flow/module_area.py`` synthesizes both revisions with their hierarchy
kept, against the slow library and before scan, and sums each module's own
cells. The flow synthesizes flat, so these figures are estimates of a
separate synthesis and do not add up to the flow's netlist.

===================  =====  ============  ============  ===========
Module               Count  Base (um2)    Revision      Change
===================  =====  ============  ============  ===========
``channel_average``  0/3    --            41,117        new
``highlight_blend``  0/1    --            37,649        new
``slope_divider``    0/1    --            4,641         new
``pixel_output``     1      3,876         7,151         +3,275
``axil_regs``        1      14,363        16,342        +1,979
``config_shadow``    1      6,987         8,649         +1,662
``solver``           1      128,142       128,877       +735
``ratio_unit``       3      180,070       180,729       +659
``frame_control``    1      23,996        24,279        +283
``clock_gate``       37/41  1,141         1,265         +123
All modules                 621,362       713,456       +92,094 (14.8%)
===================  =====  ============  ============  ===========

The three same-colour averages and the blend make up 86% of the added
area. Each ``channel_average`` carries its 12-bit average through a delay
line to the ratio units' latency, about half of its area in flip-flops.
The RTL change set was not altered: a smaller average would change the
revision's function or its timing, and the density budget was reached at
the tree stage without it.

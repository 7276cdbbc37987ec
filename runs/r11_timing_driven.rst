.. ==========================================================================
.. r11_timing_driven.rst
.. Timing-driven global placement, trial to the tree
.. ==========================================================================

=============================================
R11: Timing-Driven Placement
=============================================

1 Run
=====

``make cts`` on ``dc70d67`` with ``GPL_TIMING_DRIVEN = 1``, four threads.
The flow had it off with a comment that scan was in the netlist on this kit,
and no record showed a failure.

2 Result
========

Global placement ran its two timing-driven iterations and kept the buffers
of its own repair::

   [INFO GPL-0106] Timing-driven: worst slack -3.3999998e-09
   Took 66 seconds: global_placement -density 0.6 ... -timing_driven ...

The scan chains stitched and every stage ran as before. The resize step
that follows found far fewer misses, and the tree stage started from a
better placement. The table compares it with R10, which differs only in
the tree buffers, and R08.

==================================  ========  ========  ========
Figure                              R08       R10       R11
==================================  ========  ========  ========
Resize step: slew misses            358       358       142
Resize step: fanout misses          707       707       89
Resize step: buffers inserted       3,984     3,984     251
Setup after place repair (ns)       --        -0.213    -0.183
Repair buffer area at tree (um2)    63,119    62,914    33,545
Setup TNS at tree report (ns)       -42.03    -45.03    -6.87
HPWL after placement (um)           --        2.416 M   2.559 M
==================================  ========  ========  ========

The placement is 6% longer in wire, but needs half the repair buffers and
starts the tree with a seventh of the negative slack. Timing-driven
placement is kept on.

3 Not Checked
=============

Both trials used the platform's wire RC, and neither was routed. The
``Setup TNS at tree report`` figures come from the stock report of the tree
stage, which with the repair skipped there shows slack from before the
project's post-tree hook.

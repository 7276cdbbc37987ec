.. ==========================================================================
.. r17_channel_blockage.rst
.. Soft blockages over the channels, trial stopped in global placement
.. ==========================================================================

=============================================
R17: Channel Blockages
=============================================

1 Run
=====

``make place`` on the working tree of ``0989b10``, four threads, from R14's
floorplan. ``flow/regions.tcl`` gave the free part of each channel, between
its fences, a placement blockage at 42% maximum density
(``create_blockage -max_density``), to keep the logic that has no place at
the SRAM pins in the spine.

2 Cause
=======

R14 showed where the channels fill. The table gives the density of the
regions at three stages of that run (``checks/density.py`` on each
database).

==================  =========  ==========  ==============
Region              Placement  Clock tree  Routed, ECO
==================  =========  ==========  ==============
west channel 1      0.525      0.645       0.655
west channel 2      0.528      0.666       0.696
west channel 3      0.467      0.578       0.601
east channel 1      0.522      0.607       0.618
east channel 2      0.522      0.661       0.673
east channel 3      0.507      0.664       0.687
spine               0.549      0.599       0.599
==================  =========  ==========  ==============

The channels gain 0.11 to 0.14 at the tree stage, where the clock trees of
the pack and capture registers, the hold buffers of the SRAM inputs and the
long-net repeaters land, while the spine gains 0.05.

3 Result
========

Global placement counted the six blockages as fixed area in every fence
region as well, and stopped::

   [INFO GPL-0017] Fixed instances area:       264887.885 um^2
   [INFO GPL-0019] Utilization:                    -4.472 %
   [ERROR GPL-0307] RePlAce divergence detected: ...

A partial blockage cannot be combined with the fences in this placer. The
change was not kept, and the channel density stays open.

4 Not Checked
=============

No other way to hold the channels (padding of the channel cells, a lower
density target for the whole block) was tried in this run.

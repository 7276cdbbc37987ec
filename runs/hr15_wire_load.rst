.. ==========================================================================
.. hr15_wire_load.rst
.. Revision synthesized on the 100k wire-load model
.. ==========================================================================

=============================================
HR15: Wire-Load Model of the Revision
=============================================

1 Run
=====

``make REVISION=hr finish`` on ``30015be``, six threads, the first layout
run of the revision's RTL. It was stopped in the tree stage once its
synthesis had been read.

2 Cause and Fix
===============

The revision synthesized to 100,607 instances against the base's 50,934,
and the floorplan left 50,852 buffers of 560,778 um2 out of its area::

   cell area without buffers         774679.9 um2 (50852 buffers of 560778.4 um2 left out)
   utilization                     0.5796

ABC takes its wire-load model from the mapped area. The base maps to
316,723 um2, inside the 50k band of the slow library that ends at
317,520 um2. The revision's 379,417 um2 fell into the 100k band, whose
estimate put about 199 ns on the longest path, and ABC then buffered every
net about three times and mapped the logic for that load. The revision's
synthesis now reads a run-time copy of the slow library in which the 100k
band takes the 50k model, the base's model in the same die (section
``Revision synthesis`` of ``flow/config.mk``). The RTL was also split
where the new stages were long (the averages' products, the weight and the
blend).

3 Results
=========

The table compares the synthesis of the two runs of the revision with the
base.

============================================  ===========  ===========  ===========
Figure                                        Base (R14)   HR15         HR16
============================================  ===========  ===========  ===========
Instances after synthesis                     50,934       100,607      60,584
Buffers left out at the floorplan (um2)       88,971       560,778      106,803
Standard-cell area with scan (um2)            764,042      889,559      875,756
Utilization in the base core                  49.78%       57.96%       57.06%
============================================  ===========  ===========  ===========

4 Not Checked
=============

HR15 was not placed to the end of the tree, and no timing of it was read.

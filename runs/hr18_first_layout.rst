.. ==========================================================================
.. hr18_first_layout.rst
.. First layout of the revision, stopped by the router in the ECO
.. ==========================================================================

=============================================
HR18: First Layout of the Revision
=============================================

1 Run
=====

``make REVISION=hr finish`` on ``3d19cfb``, six threads, with the base's
floorplan, pins, grid, clock and repair scripts, the revision's wire-load
setting and the averages as three instances.

2 Results
=========

The revision's netlist reads 57.03% of the base's free core (875,221 um2
with scan flip-flops), and the floorplan and scan check passed at
placement with the fences at 0.47, the channels at 0.47 to 0.56 and the
spine at 0.63. The tree balanced 6,941 sinks::

   Clock clk   6941 sinks  earliest 2.456  latest 2.754  mean 2.682  skew 0.298 ns
   [INFO RSZ-0032] Inserted 929 hold buffers.

Detailed routing ended with no violation. The ECO then read::

   ECO before repair                worst slack max -1.571  tns -27.17
   ECO clock pass 1: 32 padding cells removed, 14 branches padded
   ECO after repair, before routing worst slack max -0.600  tns -1.11
   ECO cells new or resized: 310

and its ``global_route -end_incremental`` stopped with a segmentation fault
in the router's pin access::

   13# drt::TritonRoute::updateDirtyPAData()
   14# grt::GlobalRouter::updateDirtyRoutes(bool)
   15# grt::GlobalRouter::endIncremental(bool)
   Command terminated by signal 11

3 Fix
=====

Run HR20 routes the same database without the ECO (``DMS_ECO=0`` on the
command line), so that the revision has a routed layout, GDS and views at
all. Its timing is then the router's, before any repair on extraction.

4 Not Checked
=============

The fault was not reduced to a test case. The ECO of this run had removed
42 padding cells of the tree, more than any base run, which is a
candidate cause.

.. ==========================================================================
.. r10_tree_buffers.rst
.. Clock tree with mid-size buffers, trial to the tree
.. ==========================================================================

=============================================
R10: Tree Buffers
=============================================

1 Run
=====

``make cts`` on ``dc70d67`` with one change to ``CTS_ARGS``: ``-buf_list
{sg13g2_buf_4 sg13g2_buf_8} -root_buf sg13g2_buf_8 -dont_use_dummy_load``.
Four threads, so its placement is not R08's, although its inputs are.

2 Cause and Fix
===============

R08's layout held 102,477 um2 of clock cells, a tenth of its standard-cell
area. The tree builder had chosen ``sg13g2_buf_16`` (45.4 um2) for all 1,824
of its buffers, leaves included, and added 742 dummy loads (``clkload*``).
Below the taps a tree buffer drives at most eight flip-flops and a short
wire, which a ``sg13g2_buf_4`` does within the slew limit.

3 Results
=========

The table compares the database after the tree with R08's.

===========================  ===========  ===========
Figure                       R08          R10
===========================  ===========  ===========
Clock cells                  3,219        2,537
Clock cell area (um2)        102,477      53,590
Standard-cell area (um2)     969,118      917,448
Balanced arrivals (ns)       2.480-2.723  2.454-2.676
Estimated skew (ns)          0.242        0.223
Hold buffers                 1,524        1,366
===========================  ===========  ===========

The tree builds as before, at the same insertion and skew on the estimate,
for half the clock area. The change is taken.

4 Not Checked
=============

The trial stopped after the tree; routed clock slew and skew are judged in
the full run.

.. ==========================================================================
.. r05_clock_tree.rst
.. Own clock trunk, and the rebuffer chains after the tree
.. ==========================================================================

=============================================
R05: Own Clock Trunk and Rebuffer Chains
=============================================

1 Run
=====

``make signoff`` on a clean checkout of commit ``2dcc50b``, the first with
the project's own clock trunk (``flow/clock_tree.tcl``) and the balance of
``axil_clk`` to the core tree (``flow/post_cts.tcl``). Synthesis, floorplan
and placement repeated R04 exactly (-0.172 ns at the slow corner after the
placement repair). The run was stopped by hand during the timing repair
after global routing, for the reason in section 3.

2 Clock Tree
============

The tree step reported these arrivals at the slow corner on estimated
parasitics, before and after the balance of the taps::

   Clock clk        6282 sinks  earliest 1.044  latest 2.662  mean 2.103  skew 1.618 ns
   Clock clk        6282 sinks  earliest 2.478  latest 2.722  mean 2.581  skew 0.244 ns
   Clock axil_clk    163 sinks  earliest 2.496  latest 2.542  mean 2.522  skew 0.046 ns
   Clock padding cells: 507

The following table compares the tree with the stock tree of R03.

==============================  ==========  ==========  =======
Figure                          R03 stock   R05 own     Limit
==============================  ==========  ==========  =======
clk insertion (ns)              3.522       2.722       3.0
clk skew (ns)                   0.765       0.244       0.6
axil_clk mean from clk (ns)     -2.277      -0.059      --
hold buffers after the tree     2270        1454        --
==============================  ==========  ==========  =======

The R03 figures come from the project's clock script on the routed layout,
the R05 figures from the tree step on estimated parasitics, so they are
estimates until the routed layout is measured. Most of the 1454 hold
buffers sit on SRAM data inputs (``A_DIN``), which the SRAM's hold time
calls for.

3 Rebuffer Chains
=================

The setup repair after the tree ended at -0.781 ns on
``u_ratio_r.u_reciprocal.g_stage[2].remainder[2]``. The path shows why::

   0.254    0.282    6.827 ^ _73498_/Y (sg13g2_xnor2_1)
   0.068    0.208    7.034 ^ rebuffer13011/X (sg13g2_buf_1)
   ...                        (36 more sg13g2_buf_1, one fanout each)
   0.040    0.100   11.341 ^ rebuffer12974/X (sg13g2_buf_1)
   0.136    0.161   11.501 v _77385_/Y (sg13g2_o21ai_1)
                   -0.781   slack (VIOLATED)

The repair had strung 38 single-fanout buffers (4.3 ns) on the path, and 13
such chains in all (38, 31, 11, 5 and 4 cells long, and shorter ones). On
the same database, removing the 89 cells of the chains of four or more gave
+0.090 ns of setup with hold unchanged (-0.053 ns before the last hold
pass), so no RTL change is needed for the reciprocal. The repair after
global routing, which inherited the chains, sat at -0.766 ns for over a
thousand iterations and was stopped.

4 Fix
=====

Commit ``5cec03f`` removes chains of three or more rebuffer cells after the
tree's repair and repairs setup again without new buffers
(``flow/buffer_chains.tcl``). It skips the repair at global route, which
judges the block on global-route parasitics and stopped R04, and adds the
ECO stage on the routed and extracted block (``flow/eco_route.tcl``).

Not checked in this run: routing, extraction, sign-off and the project's
clock script on a routed layout.

.. ==========================================================================
.. r12_fitted_clock_rc.rst
.. Tree balanced on the fitted wire values, trial stopped at the tree
.. ==========================================================================

=============================================
R12: Balance on Fitted Wire Values
=============================================

1 Run
=====

``make cts`` on the working tree of ``c647dbc`` (R10 and R11 together, the
fitted wire values of R09, ties shared in 60 um squares and the SRAM clock
pins on the trunk junctions), from R11's synthesis, four threads. The run
was stopped during the repair after the balance.

2 Result
========

On the fitted values the unbalanced tree read 0.46 ns later than R10's on
the platform's values, and the balance padded every branch up to it::

   Clock clk   6282 sinks  earliest 1.350  latest 3.100  mean 2.310  skew 1.750 ns
   Clock clk   6282 sinks  earliest 2.918  latest 3.458  mean 3.020  skew 0.540 ns

R08's tree, balanced on the platform's values to a mean of 2.578 ns, had a
routed sign-off median of 2.55 ns, so the platform's values had described
the clock nets well. The fitted values come from signal nets, while the
trunk nets run at double width and spacing on Metal4 and Metal5 and the
tree nets above the leaves on the same layers. At 3.02 ns of mean arrival
the tree would have missed the insertion limit.

3 Fix
=====

The balance takes the platform's values for both of its wire models, and
the repair after it loads the fitted values again (``flow/clock_balance.tcl``,
``flow/post_cts.tcl``). The tie sharing gave 1,311 ties in place of R08's
1,893, and all ten SRAM clock pins found a junction with room::

   Tie cells shared: 8090 before, 1311 after
   Core trunk: 26 cells, 11 taps, 37 clock gates, 10 SRAMs, spine at x 1111.2 um

4 Not Checked
=============

The stopped run gave no repair or hold figures, and the SRAM advance was not
measured in it.

.. ==========================================================================
.. hr16_clock_net_names.rst
.. Revision stopped at the tree builder on bracketed net names
.. ==========================================================================

=============================================
HR16: Clock Net Names of the Revision
=============================================

1 Run
=====

``make REVISION=hr finish`` on ``132ade5``, six threads, with the 50k
wire-load model and the split stages. Synthesis, floorplan and placement
ran; the tree stage stopped at once.

2 Cause and Fix
===============

The tree builder could not find three of the nets that the clock hook gave
it::

   -clk_nets "... {g_average\[0\].u_average.gated_clk} {g_average\[1\].u_average.gated_clk} ..."
   [ERROR CTS-0056] Error when finding -clk_nets in DB.

The averages were instances of a generate loop, so their gated clock nets
carried brackets, and the list that the hook passes to the tree builder
quoted them. Since ``3d19cfb`` the revision's top has one average instance
a channel (``u_average_r``, ``u_average_g``, ``u_average_b``), named as the
ratio units. All twelve ``hr_`` bench runs pass on that change.

3 Not Checked
=============

The hook itself was not changed to quote such names, so a later generate
loop with a clock gate would stop the tree stage again.

.. ==========================================================================
.. r29_net_names.rst
.. First base layout with the scan enable tree, lost in the SPEF name map
.. ==========================================================================

=============================================
R29: Scan Enable Nets Named as Their Drivers
=============================================

1 Run
=====

``make finish`` for the base on commit ``9b0acf3``, eight threads, in a
clean checkout with an empty build. It was the first base layout with the
scan enable built as a tree in the resize hook, and with the enable timed
at the core clock from the tree stage on. ``signoff run --record`` followed
on the finished layout. HR36 and HR37, the revision's routed runs on the
same hook, were in detailed routing at the time.

2 Result
========

The layout itself closed. The ECO after routing reported::

   ECO electrical result: 0 pins over the limits, hold slack 0.020 ns, setup slack 0.113 ns

and the density check gave the fence of ``u_buffer_b1`` at 0.630 as the
densest region (R26: 0.620). Sign-off's slack check passed every mode and
corner, shift-mode setup included, and LVS passed, but the parasitics check
failed, so the slack on the enable's own nets was read without their
wires::

   FAIL  parasitics   0 of 3 items passed
         fail slow_1p08V_125C: 943 of 52567 loaded nets have no or partial
         parasitics (unrouted or open?): scan_enable_l1_738, scan_enable_l2_44, ...

3 Cause and Fix
===============

The 943 nets are exactly the nets of the enable tree, and every one of them
was routed (``dbNet::getWire`` on the final database). The hook had given
each net the name of the buffer that drives it. The SPEF's name map then
holds the same name twice, once for the net (``*21801 scan_enable_l3_7``)
and once for the instance (``*89769 scan_enable_l3_7``), and sign-off's
reading of the file did not find the net's parasitics under that name. The
file itself is consistent: ``*D_NET *21801`` lists the pins of instance
``*89769``.

Each net of the tree now takes the suffix ``_net`` (``0ff8924``). The
change is in the placement stage's hook, so the base and the revision were
placed, routed and signed off again as R30 and HR38, and HR36 and HR37 were
stopped in detailed routing.

4 Not Checked
=============

The record run was stopped in DRC, so R29 has no DRC, crossing, power or
IR drop figures, and no own checks were run on it.

.. ==========================================================================
.. hr22_base_pins.rst
.. Revision placed on the base's pins, stopped in the ECO's re-check
.. ==========================================================================

=============================================
HR22: Revision on the Base's Pins
=============================================

1 Run
=====

``make REVISION=hr finish`` on ``32c961f``, six threads, with its tree stage
on ``35699aa`` (the fence join was pulled into the run's checkout before the
stage began). The revision's pin placement sources the base's written pin
placement, and the ECO shrinks clock padding instead of removing it.

2 Results
=========

Placement placed every pin from the base's file, and ``place_pins`` found
none left::

   Pins placed as in the base: 193 terminals
   [INFO PPL-0002] Number of I/O             0

A scratch placement of HR18's netlist in the same way passed
``checks/frozen_outline.py`` against R16 (191 signal pins, same die).

The tree stage joined 1,915 cells to the fences. ``checks/density.py`` on
the tree database read a utilization of 0.671, over the 65% budget for the
whole free core, with west channel 1 at 0.710 and the spine at 0.685.

The ECO's first incremental route passed where HR18's crashed::

   ECO before repair                worst slack max -2.367  min -0.064
   ECO after repair, before routing worst slack max -0.520  min  0.020
   ECO after routing                worst slack max -0.846  min -0.042
   ECO electrical check 1: 50 pins over the limits

The run was stopped in the re-check's first route, since it carried the
same re-check faults that R22 showed and an RTL change for the rtl check
was ready (HR23).

3 Conclusion
============

The pins hold, and the ECO's route runs on the revision once padding is
shrunk rather than removed. The revision's density cannot meet the budget
by placement alone: at the tree stage its cells take 67.1% of the free
core.

4 Not Checked
=============

No finish and no sign-off were run on this layout.

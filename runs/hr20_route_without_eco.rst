.. ==========================================================================
.. hr20_route_without_eco.rst
.. Revision routed without the ECO, with its release run
.. ==========================================================================

=============================================
HR20: Revision Routed without the ECO
=============================================

1 Run
=====

``make REVISION=hr NUM_CORES=12 DMS_ECO=0 finish`` in the checkout of
HR18 (``3d19cfb``), whose stamps kept every stage up to the tree, then
``signoff run signoff/rgbw_demosaic_hr.toml --release`` and ``make
REVISION=hr own-checks`` with the base's final layout of R16 as the frozen
start. The route stage ran without the ECO, since HR18's ECO had stopped the
router, and so without any repair on extraction. Its stamp is the route
stage's with the ECO, which the command-line setting does not change.

2 Results
=========

The release run printed::

   SIGNOFF FAIL rgbw_demosaic_hr (not signed off): 24 passed; failed: rtl, frozen,
   antenna, slack, electrical, record; not applicable: lock, rebuilt, levels, faults

The table gives the revision's figures against the base's R16.

=================================  ===================  ======================
Figure                             Base (R16)           Revision (HR20)
=================================  ===================  ======================
Setup, slow, ``func``              -0.071 ns, 1 end     -1.571 ns, 53 ends
Hold, fast                         +0.020 ns            -0.056 ns, 19 ends
Capacitance misses, slow           1 pin                9 pins, worst 373.6 fF
Antenna                            pass                 1 net, ratio 314
Clock-pin slew                     pass                 pass
Clock insertion (own check)        3.030 ns             3.142 ns
Clock skew (own check)             0.443 ns             0.662 ns
Densest region after routing       0.697                0.766 (7 over 0.65)
Standard-cell area                 919,122 um2          1,026,348 um2
Cells, buffers and ties aside      40,807               48,654
Power, sustained workload          102.3 mW             109.9 mW
IR drop, VDD                       0.14%                0.15%
DRC, LVS, routing, equivalence     pass                 pass
Gate simulation, scan, four-state  pass                 pass
Die, core                          2222.40 x 1481.76    the same
Pins against the base              --                   186 of 191 moved
=================================  ===================  ======================

3 Diagnosis
===========

Setup, hold, capacitance and the antenna net are what the ECO repairs, and
it did not run. The sign-off ``frozen`` check could not run: it stopped on
the base's database with ``ERROR: Module `rgbw_demosaic_hr' not found!``,
since the start has another top. ``checks/frozen_outline.py`` stands in and
shows the die and core unchanged but 186 of 191 pins at other places along
the same edges: the pin placement follows the placed cells, so the revision
must take the base's pin places instead of placing its own. The ``rtl``
check found 157 register bits, the upper bits of
``u_highlight_blend.difference`` first among them, whose next states differ
from the RTL as the check reads it, while equivalence to the synthesized
netlist, gate simulation and every bench run pass; this was not resolved.
The density shows the 15% of added area: every channel and the spine are
over 65%.

4 Not Checked
=============

No ECO ran on this layout. The pin places were not fixed, and no run was
repeated.

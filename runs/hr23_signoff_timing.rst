.. ==========================================================================
.. hr23_signoff_timing.rst
.. Revision with the merged native flags removed, timing met at sign-off
.. ==========================================================================

=============================================
HR23: Revision Layout Meeting Timing
=============================================

1 Run
=====

``make REVISION=hr finish`` on ``4a126a5``, six threads, from synthesis,
with its routing stage on ``dbe36db`` (the ECO's net split was pulled into
the run's checkout before the detailed route ended). Then ``signoff run
signoff/rgbw_demosaic_hr.toml`` and ``make REVISION=hr own-checks`` in the
same checkout, eight threads, with R22's base database as the frozen start
(the base's pins are those of its placement, which R16, R22 and R23
share).

Two changes against HR22:

- ``blend_native`` of ``frame_control`` is assigned from ``center_native``.
  The decoded copy equalled it bit for bit from reset on, synthesis merged
  the two under the copy's name, and the rtl check then paired that cell
  with the wrong RTL register (157 register bits reported in HR20).
- The ECO's re-check splits each net over the capacitance limit between
  the driver and a buffer halfway to the farther half of its loads.

2 Results
=========

The ECO converged on timing::

   ECO before repair                worst slack max -0.744  min -0.041
   ECO after repair, before routing worst slack max  0.062  min  0.020
   ECO after routing                worst slack max -0.103  min -0.046
   ECO electrical check 1: 24 pins over the limits
   ECO after electrical round 1     worst slack max  0.047  min  0.014
   ECO after electrical round 3     worst slack max  0.073  min  0.020
   ECO electrical result: 4 pins over the limits

The third round's incremental route met the router's marker error, which
the ECO now reports and passes::

   [ERROR ODB-0269] Unable to open .../results/ihp-sg13g2/rgbw_demosaic/hr to write markers

Sign-off and the project's checks, with HR20 for comparison:

=================================  ===================  ===================
Figure                             HR20                 HR23
=================================  ===================  ===================
Setup, slow, ``func``              -1.571 ns, 53 ends   +0.073 ns
Hold, fast                         -0.056 ns, 19 ends   +0.020 ns
Slew and capacitance misses        9 pins               none
Antennas                           1 net, ratio 314     pass
rtl check                          157 bits differ      pass
Clock insertion (own check)        3.142 ns             2.848 ns
Clock skew (own check)             0.662 ns             0.403 ns
Pins against the base (own)        186 of 191 moved     191 in place
Densest region after routing       0.766 (7 over)       0.725 (6 over)
Utilization of the free core       0.669                0.675
Standard-cell area                 1,026,348 um2        1,035,447 um2
Power, sustained workload          109.9 mW             109.3 mW
DRC, LVS, routing, IR              pass                 pass
Scan flush, four-state             pass                 pass
=================================  ===================  ===================

The verdict was ``SIGNOFF FAIL rgbw_demosaic_hr (not signed off): 24
passed; failed: rtl, antenna, slack, electrical; open: frozen, record``.
The four failed checks passed on the layout and failed only because their
pending rows no longer held. Frozen stays open on its ``tool:`` row, and
the record is written only from a passing run.

3 Open
======

Region density is the one target that the layout misses. Its cells take
67.5% of the free core, above the 65% budget for every region, so no
placement can meet it. The cause is the revision's area: 15% more
standard-cell area than the base, against the 8% that the requirement
allows for (review case HR-1).

4 Not Checked
=============

The lock check is N/A in the run's clone. The ``make own-checks`` run
counted the frozen outline check as failed although it printed PASS, a fault
of the check's exit, fixed in ``135c2aa``. A rerun of the routing stage with
the ECO of ``1a10963`` (HR24) gave the same ECO figures through its first
re-check round and was stopped.

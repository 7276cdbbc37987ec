.. ==========================================================================
.. r16_eco_drive.rst
.. Full sign-off with drive buffers on long nets in the ECO
.. ==========================================================================

=============================================
R16: Drive Buffers in the ECO
=============================================

1 Run
=====

``make signoff`` on ``3f16cfc``, from R14's build folder. The stage stamps
kept synthesis, floorplan and placement and redid the tree (its scripts'
content had changed, not the tree's result), routing and the finish.
Eight threads. The ECO now buffers every net above 0.12 pF on a failing
path at its driver, and its trim may take padding down to one window below
the window.

2 Results
=========

The ECO's report::

   ECO before repair                worst slack max -2.428  min -0.061  tns -44.05
   ECO setup: 2 long nets on failing paths given a drive buffer
   ECO after repair, before routing worst slack max -1.072  min  0.020  tns -1.67
   ECO after routing                worst slack max -0.051  min -0.169  tns -0.05
   ECO electrical check 1: 16 pins over the limits, hold slack -0.169 ns
   ECO after electrical round 1     worst slack max -0.071  min -0.005  tns -0.07
   ECO electrical result: 0 pins over the limits, hold slack 0.020 ns

The table compares sign-off and the project's checks with R14.

=================================  ===================  ===================
Figure                             R14                  R16
=================================  ===================  ===================
Setup, slow, ``func``              -0.571 ns, 5 ends    -0.071 ns, 1 end
Setup TNS                          -0.94 ns             -0.071 ns
Hold, fast                         +0.021 ns            +0.020 ns
Slew and capacitance misses        0                    1 pin, 300.6 fF
Clock-pin slew, typical            105.0 ps             pass
Clock insertion (own check)        3.029 ns             3.030 ns
Clock skew (own check)             0.442 ns             0.443 ns
Densest region after routing       0.696                0.697 (4 over 0.65)
Standard-cell area                 919,044 um2          919,122 um2
Power, sustained workload          102.3 mW             102.3 mW
DRC, LVS, routing, antennas, IR    pass                 pass
Scan flush, four-state             pass                 pass
=================================  ===================  ===================

The sign-off verdict was SIGNOFF FAIL for the stale pending row of the
clock check, with setup, capacitance and the record open.

3 Diagnosis
===========

The drive buffers took the worst setup path from -0.571 to -0.071 ns. The
one endpoint left was met by the ECO before its last route and lost 0.02 ns
in it, and the re-check after the route repaired only slew, capacitance
and hold. The capacitance pin is 0.6 fF over a limit that the ECO's own
check read as met: the ECO tests the sign-off limits without margin. The
relaxed trim changed nothing: the padding above the late leaf of the white
infill is one 0.69 ns delay cell whose removal would take every early leaf
of its junction below the relaxed floor. Since ``e9175f7`` the re-check
also buffers and resizes for setup.

4 Not Checked
=============

The lock check is N/A in the run's clone, outside the workspace.

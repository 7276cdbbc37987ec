.. ==========================================================================
.. r14_clock_and_eco.rst
.. First full run with the slim tree, fitted estimates and the new ECO
.. ==========================================================================

=============================================
R14: Slim Tree, Fitted Estimates, New ECO
=============================================

1 Run
=====

``make signoff`` on ``fe08e8c`` from a clean build folder, eight threads:
timing-driven placement (R11), the tree on ``sg13g2_buf_4`` and
``sg13g2_buf_8`` without dummy loads (R10), the fitted wire values (R09)
outside the clock balance (R12), ties in 60 um squares, the SRAM clock pins
on the trunk junctions with their padding at the pin (R13), and the ECO
with its clock balance on extraction, capacitance-only corner scaling and
the electrical and hold re-check after its route.

2 Results
=========

The ECO's report shows each of its steps::

   ECO before repair                worst slack max -2.428  min -0.061  tns -44.05
   ECO clock pass 2: 4 padding cells removed, 4 branches padded
   Clock clk  6282 sinks  earliest 2.556  latest 3.005  mean 2.705  skew 0.448 ns
   ECO after repair, before routing worst slack max -1.506  min  0.020  tns -3.02
   ECO after routing                worst slack max -0.783  min -0.139  tns -1.89
   ECO electrical check 1: 17 pins over the limits, hold slack -0.139 ns
   ECO electrical check 2: 0 pins over the limits, hold slack -0.002 ns
   ECO electrical result: 0 pins over the limits, hold slack 0.021 ns

The table compares sign-off and the project's checks with R08.

=================================  ===================  ===================
Figure                             R08                  R14
=================================  ===================  ===================
Setup, slow, ``func``              -0.507 ns, 44 ends   -0.571 ns, 5 ends
Setup TNS                          -6.26 ns             -0.94 ns
Hold, fast                         +0.006 ns            +0.021 ns
Slew and capacitance misses        2 and 7 pins         0
Clock-pin slew, typical            250.9 ps             105.0 ps
Clock insertion (own check)        3.005 ns             3.029 ns
Clock skew (own check)             0.595 ns             0.442 ns
Densest region after routing       0.829                0.696 (4 over 0.65)
Standard-cell area                 971,339 um2          919,044 um2
Clock cell area                    102,477 um2          47,800 um2
Hold delay cells                   1,566                1,421
Power, sustained workload          125.8 mW             102.3 mW
IR drop, VDD                       0.15%                0.14%
DRC, LVS, routing, antennas        pass                 pass
=================================  ===================  ===================

The verdict was SIGNOFF FAIL only because the pending rows of the
electrical and clock checks named misses that no longer occur; setup and
the record are open.

3 Diagnosis
===========

The worst path, ``u_solver.high_sum[22]`` to ``u_solver.correction[64]``,
holds two long nets that the repair could not mend without buffers: the
flip-flop's own output drives 284 fF with 1.53 ns of delay, and a
``sg13g2_nor2b_2`` drives 341 fF with 1.61 ns. The latest clock sinks are
one leaf of the white infill at 3.002 ns on the sign-off SPEF. The padding
above it, 0.69 ns ahead of ``clock_trunk_west_middle_1``, also serves early
leaves, so the trim held to the window left it. Since ``3f16cfc`` the ECO
buffers every net of a failing path above 0.12 pF at its driver, and the
trim may take padding until the earliest sink lies one window below the
window.

The estimate after the tree still read the block met with the 0.3 ns
margin, and the routed block read -2.43 ns before the ECO: the fitted wire
values did not bring the estimate within 0.3 ns of the routed block, since
the longest nets run well beyond their Steiner length.

4 Not Checked
=============

The SRAM arrival against the registers was not walked on the sign-off SPEF.
The lock check is N/A in the run's clone, outside the workspace.

.. ==========================================================================
.. r22_fence_join.rst
.. Tree-stage buffers in the fences, ECO without padding removal
.. ==========================================================================

=============================================
R22: Buffers in the Fences
=============================================

1 Run
=====

``make signoff`` on ``35699aa``, from R16's build folder, whose stamps kept
synthesis, floorplan and placement and redid the tree, routing and the
finish. Eight threads. Three changes against R16:

- New cells at a fence join its group before the tree stage's last
  legalization (``flow/fence_join.tcl``).
- The ECO shrinks clock padding to a smaller delay cell instead of
  removing it, and its re-check reads the limits 2% tight.
- ``ODB-0269`` from the ECO's incremental global route is reported as a
  warning.

A first start of the same change set without the fence join (R21, on
``32c961f``) was stopped in detailed routing when the join was added, and
decided nothing.

2 Cause
=======

R16's channels gained 0.11 to 0.14 at the tree stage while the fences
stayed at 0.47. ``checks/density.py`` and a count by cell name on R16's
databases showed where the added area went::

   channels   3_place  logic 217k  repair 23k
   channels   4_cts    + clock 23k, long-wire buffers 20k, hold 12k
   channels   6_final  + hold 7k (ECO)
   fences     every stage  94k of fenced registers, nothing added

The hold cells of the SRAM data inputs alone were 478 of them. Every cell
added after placement joins no group, so the detailed placer puts it
outside the exclusive fences, in the channel around them.

3 Fix
=====

A cell with one input and one output joins a fence's group when every load
lies in that fence, on its SRAM or on a cell that has already joined, and
the cell lies within 30 um of the fence. Run on R16's tree database alone,
1,793 cells joined, the largest move was 35 um, and the densest region fell
from 0.666 to 0.626. Without the distance limit, repeater strings were
drawn into the fences whole (moves up to 601 um), so the limit stays.

4 Results
=========

The tree stage joined 1,766 cells. Sign-off and the project's checks, with
R16 for comparison:

=================================  ===================  ===================
Figure                             R16                  R22
=================================  ===================  ===================
Setup, slow, ``func``              -0.071 ns, 1 end     -0.139 ns, 1 end
Hold, fast                         +0.020 ns            +0.021 ns
Slew and capacitance misses        1 pin, 300.6 fF      none
Clock insertion (own check)        3.030 ns             3.149 ns
Clock skew (own check)             0.443 ns             0.572 ns
Densest region after routing       0.697 (4 over)       0.632 (none over)
Standard-cell area                 919,122 um2          922,151 um2
Power, sustained workload          102.3 mW             102.3 mW
DRC, LVS, routing, antennas, IR    pass                 pass
Scan flush, four-state             pass                 pass
=================================  ===================  ===================

The verdict was ``SIGNOFF FAIL rgbw_demosaic (not signed off): 26 passed;
failed: electrical; open: slack, record``, where electrical failed only
because its pending row no longer held.

5 Diagnosis
===========

Density is closed. Three findings went into the next run:

- The setup miss, ``u_ratio_r.u_reciprocal.result[8]`` to
  ``u_ratio_r.ratio[9]``, ends in an ``o21ai_1`` and an ``xor2_1`` that drive
  61 and 73 fF with 0.9 and 1.0 ns of slew, below the 0.12 pF at which the
  ECO buffers a net of a failing path.
- The re-check found 50, 15 and 14 pins in its three rounds. The nets over
  the capacitance limit got a buffer beside their driver, which took over
  the same wire and came back in the next round.
- The clock insertion rose to 3.149 ns on eleven ``u_solver`` leaves. A trace
  of the tree in the final database shows ``eco_drive_1922409``, a drive
  buffer of the ECO, on ``net18156``, the output of the long-wire buffer
  ``max_length18162`` inside the solver's gated tree. That net has signal
  type, so the ECO's test on the type let it through. One SRAM clock pin
  (``u_buffer_b1``) also arrived at 3.039 ns behind three padding cells of
  the ECO.

The shrink of clock padding moved no latest sink: its steps of 0.36 and
0.47 ns did not fit under a padding cell that also serves early leaves.

6 Not Checked
=============

The lock check is N/A in the run's clone. Why the ECO padded the SRAM of
``u_buffer_b1`` late was not traced.

.. ==========================================================================
.. hr28_register_area.rst
.. Revision on the Q-only flip-flop, and the repeater spacing trial
.. ==========================================================================

=============================================
HR28 and HR29: Register Area and Density
=============================================

1 Cause
=======

HR25, the revision layout released before, used 66.9% of the free core and
left five regions over the 65% budget (``hr25_library_limits.rst``). Its
cell mix showed where the area sits. The 7,113 scan flip-flops of the
revision took 489,318 um2, half of the standard-cell area, each as
``sg13g2_sdfrbp_1`` at 68.9 um2. That cell is the scan twin of
``sg13g2_dfrbp_1``, which synthesis maps every register to. The kit also
has ``sg13g2_dfrbpq_1``, without the inverted output, whose scan twin
``sg13g2_sdfrbpq_1`` takes 63.5 um2 and has the same test pins.

The tree stage adds about 0.1 of density to the channels and 0.05 to the
spine (clock buffers, hold cells at the SRAM inputs and the repeaters of
the repair after the tree), so the regions after routing follow the
placement closely. HR25's free core was 0.600 used after placement and
0.669 after routing.

2 Changes
=========

The flip-flop and its scan twin became flow settings (``DMS_FLOP``,
``DMS_SCAN_FLOP``, read by the floorplan, scan swap and scan stitch). The
base keeps ``sg13g2_dfrbp_1`` and rebuilt its placement byte for byte
(``r27_clean_rebuild.rst``). The revision maps to ``sg13g2_dfrbpq_1``, and
its synthesized netlist fell from 874,996 um2 to 833,893 um2 with scan
flip-flops, or from 57.01% to 54.33% of the base's free core.

Two more changes came with the run:

* Sign-off's frozen check compares the revision with a start whose top has
  the revision's name. The start is now the base's final layout written as
  DEF with only its design name changed (``flow/frozen_start.tcl``), so the
  check runs. On HR25 against R26 it passed, and on a start with one output
  pin moved by 4.8 um it failed on that pin. The project's stand-in check
  was removed.
* HR28's first global-route stage stopped in the clock padding hook::

     Route clock pass 1 ... 1 padding cells shrunk
     [ERROR EST-0104] inconsistent parasitics state
     (in remove_buffers, called from remove_pads)

  ``replace_cell`` marks the nets of the shrunk cell stale, and the removal
  that follows refuses a stale estimate. Neither a new global-route estimate
  nor a new global route cleared the marks; placement parasitics did. The
  hook now estimates placement parasitics and then the global route's
  again after any shrink (``ca03597``). This was tried on a copy of HR28's
  tree database before the change was made. The base shrinks nothing in
  this hook (R26, R27), so its layout does not depend on the change.

3 Runs
======

HR28 is ``make REVISION=hr signoff`` at eight threads from synthesis, with
R26's base results in its build for the base pins and the frozen start. Its
stages up to the tree ran on ``979ae24`` and ``99ffd1b``, whose inputs to
those stages differ only in a comment, and its route stage ran again on
``ca03597`` after the first attempt stopped. HR29 took HR28's placement (the same SHA-1 after its own
rebuild) and held the repair after the tree to 600 um of wire instead of
400, as a revision setting on ``05691df``. Fewer repeaters were expected
to lower the channels most, since the repeaters land near the channel
mouths. The ECO reports::

   HR28  Route clock pass 1: 1 padding cells shrunk, 2 removed
         ECO after repair, before routing  worst slack max  0.071  min  0.020
         ECO after routing                 worst slack max -0.865  min  0.016
         ECO electrical check 1: 7 pins over, 4 drivers sized up, 3 nets split
         ECO electrical result: 0 pins over, setup +0.037, hold +0.021
   HR29  ECO after repair, before routing  worst slack max -0.754  min  0.021
         ECO after routing                 worst slack max -0.663  min -0.011
         ECO electrical result: 0 pins over, setup +0.103, hold +0.019

The table gives the density of the regions at each stage
(``checks/density.py``).

====================  ========  ========  ========  ========  ========
Region                HR25      HR28      HR28      HR29      HR29
                      routed    placed    routed    tree      routed
====================  ========  ========  ========  ========  ========
West channel 1        0.716     0.586     0.657     0.645     0.649
West channel 2        0.694     0.579     0.685     0.666     0.675
West channel 3        0.619     0.568     0.625     0.612     0.613
East channel 1        0.673     0.575     0.626     0.630     0.631
East channel 2        0.654     0.569     0.627     0.612     0.616
East channel 3        0.616     0.565     0.633     0.612     0.615
Spine                 0.686     0.603     0.652     0.647     0.648
Fences                0.60-0.62 0.44      0.56-0.59 0.56-0.58 0.56-0.58
Free core             0.669     0.572     0.638     0.632     0.633
====================  ========  ========  ========  ========  ========

The table gives sign-off and the project's other checks.

=================================  ==============  ==============  ==============
Figure                             HR25            HR28            HR29
=================================  ==============  ==============  ==============
Setup, slow, ``func``              +0.063 ns       +0.037 ns       +0.103 ns
Hold, fast                         +0.020 ns       +0.021 ns       +0.019 ns
Worst capacitance                  288.2 fF        288.9 fF        282.8 fF
Clock-pin slew, typical            pass            pass            179.4 ps, 1 pin
Clock insertion (own check)        2.831 ns        2.617 ns        2.576 ns
Clock skew (own check)             0.536 ns        0.534 ns        0.474 ns
Regions over 65% after routing     5, worst 0.716  3, worst 0.685  1, 0.675
Standard-cell area                 1,026,382 um2   979,613 um2     971,290 um2
Power, sustained workload          108.8 mW        100.0 mW        99.8 mW
IR drop, VDD                       0.11%           0.10%           0.10%
Frozen outline, pins, pin order    own check       pass            pass
Antennas, DRC, LVS, routing        pass            pass            pass
=================================  ==============  ==============  ==============

HR28 printed ``SIGNOFF OPEN rgbw_demosaic_hr (not signed off): 29 passed;
open: record; not applicable: lock, rebuilt, levels, faults``. Its scan
flush (8 chains, 7,113 flip-flops), four-state and clock checks passed, and
the density check failed. HR29 printed ``SIGNOFF FAIL rgbw_demosaic_hr (not
signed off): 28 passed; failed: clocks; open: record``, on the clock pin of
``u_frame_control.infill_row_select[10]``, 179.39 ps against 150 ps at the
typical corner.

The record run on HR28 (``signoff run --record``) passed all 30 other
items, wrote the revision's figures to ``runs/signoff.csv`` and failed only
on the pending row of the record, which then had nothing to hold. With the
row removed, the release run on ``2e127a4`` printed ``SIGNOFF PASS
rgbw_demosaic_hr: 31 passed; not applicable: rebuilt, levels, faults``, and
``make REVISION=hr handoff`` passed its 59 checks on HR28's views.

4 Diagnosis
===========

The smaller flip-flop took 41,000 um2 off synthesis and 46,800 um2 off the
routed block, and brought utilization to 54.33%, the figure that the outline
was planned for. The density budget is still missed, because the fences hold
their line-buffer logic at 0.56 to 0.59 and the 1,327,000 um2 outside them
carry a mean of 0.648. West channel 2 holds part of the infill window and
its inputs from the raw line buffers, and gains 0.103 at the tree stage
against 0.049 in the spine. No spread of the placement can then bring every
region to 0.65, and a partial blockage to steer the channels cannot be
combined with the fences in this placer (run R17).

HR29's longer repeater spacing took another 8,300 um2 off and left one
region over, but one clock pin over its slew limit. That setting was taken
back (``74af105``), so the flow builds HR28, which passes every sign-off
item and is the released revision layout. The three attempts on the
density budget (the ECO's sizing in HR25, the Q-only flip-flop in HR28 and
the repeater spacing in HR29) all missed it, and its best figure, 0.675 in
west channel 2, is that of HR29.

5 Not Checked
=============

HR29 went through no release run, hand-off or record run. No layout was
tried with the infill window held out of west channel 2.

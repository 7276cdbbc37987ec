.. ==========================================================================
.. r23_eco_split.rst
.. ECO with net splits, lower drive threshold and the clock left alone
.. ==========================================================================

=============================================
R23: Net Splits in the ECO
=============================================

1 Run
=====

``make signoff`` from R22's tree stage, eight threads, then ``signoff run
--release`` and ``make handoff`` on the same layout. The run's checkout was
at ``b12cb8a`` when it started and at ``1a10963`` when its ECO was sourced,
so its routing stage ran the ECO of ``1a10963``, which ``55c6c20`` keeps.
A first start on ``dbe36db`` was restarted in detailed routing to take the
lower drive threshold, and decided nothing. Against R22:

- A net over the capacitance limit is split, the farther half of its loads
  going to a buffer halfway between the driver and their centre.
- Nets of failing paths get a drive buffer from 0.05 pF, not 0.12 pF.
- No net that the walk of the clock trees reaches is buffered, and no SRAM
  clock pin is padded by the ECO.

2 Results
=========

The ECO's report::

   ECO before repair                worst slack max -1.739  min -0.065
   ECO after repair, before routing worst slack max -0.544  min  0.020
   ECO after routing                worst slack max -0.119  min -0.194
   ECO electrical check 1: 49 pins over the limits, 47 nets split
   ECO after electrical round 1     worst slack max -0.080  min  0.012
   ECO after electrical round 2     worst slack max  0.065  min  0.015
   ECO electrical check 3: 15 pins over the limits, 14 nets split
   ECO after electrical round 3     worst slack max -0.034  min  0.006

The ECO's last figures equal sign-off's to the picosecond. The table gives
sign-off and the project's checks against R16 and R22.

=================================  ==============  ==============  ==============
Figure                             R16             R22             R23
=================================  ==============  ==============  ==============
Setup, slow, ``func``              -0.071 ns, 1    -0.139 ns, 1    -0.034 ns, 2
Hold, fast                         +0.020 ns       +0.021 ns       +0.006 ns
Capacitance misses                 1, 300.6 fF     none            1, 302.6 fF
Clock insertion (own check)        3.030 ns        3.149 ns        3.076 ns
Clock skew (own check)             0.443 ns        0.572 ns        0.494 ns
Densest region after routing       0.697 (4 over)  0.632           0.631
Standard-cell area                 919,122 um2     922,151 um2     921,559 um2
Power, sustained workload          102.3 mW        102.3 mW        102.2 mW
DRC, LVS, routing, antennas, IR    pass            pass            pass
Scan flush, four-state             pass            pass            pass
=================================  ==============  ==============  ==============

``make signoff`` printed ``SIGNOFF OPEN rgbw_demosaic (not signed off): 26
passed; open: slack, electrical, record``, and its own checks failed on the
clock insertion alone.

3 Diagnosis
===========

- Setup: the worst path, ``u_window_infill.pixels[85]`` to
  ``u_white_infill.vertical_1[11]``, still has a ``nand2_1`` and a ``nor2_1``
  on 53 and 72 fF. The ECO met setup after its second round (+0.065 ns) and
  its third round's 14 splits took it back to -0.034 ns, with no round left.
- Capacitance: ``place15210/X`` reads 302.6 fF at sign-off. The ECO ends
  with 15 pins within 2% of the limit, and sign-off reads one of them over.
- Clock insertion: the only pin over 3.0 ns is the SRAM clock of
  ``u_buffer_b1`` (3.076 ns). A trace on the sign-off SPEF shows three
  padding cells of the ECO (two ``dlygate4sd1_1`` and a ``buf_2``, 0.87 ns)
  above the tree stage's three. The ECO pads no SRAM pin itself, but the
  branch of delay cells above the pin is padded at its input like any
  other branch, once in each pass, as if the ECO did not see the padding
  of the pass before. The eleven solver leaves of R22 are back at
  2.996 ns.

R23 is the base's best layout and the one released.

4 Not Checked
=============

The lock check is N/A in the run's clone. Why the ECO's passes do not see
the padding above the SRAM of ``u_buffer_b1`` was not traced. A fourth
re-check round was not tried.

.. ==========================================================================
.. hr38_release_layout.rst
.. Released layouts of both revisions with the scan enable tree
.. ==========================================================================

=============================================
R30 and HR38: Released Layouts
=============================================

1 Runs
======

R30 is ``make finish`` for the base on commit ``0ff8924``, eight threads,
in a fresh checkout whose build held only R29's synthesis and floorplan,
which that commit keeps. HR38 is ``make REVISION=hr finish`` on the same
commit in another fresh checkout, on HR36's synthesis and floorplan, which
it keeps too, with the revision settings of trials HR35 and HR37. Both then
went through ``signoff run --record`` on the checks that give the recorded
figures, ``make signoff`` in their own checkout, and ``signoff run
--release`` in the project's checkout.

The base's placement (``3_place.odb`` ``f9313ca``) came out equal in three
builds: R30, the base placement that HR38's build made for its pins, and
CI on ``4041398``.

During R30's detailed routing a place check was pointed at R30's build by
mistake, and its stage preparation deleted the route stage's files that
were already written, among them ``5_1_grt.odb`` and the stage's logs. The
running detailed route kept its database in memory and wrote
``5_2_route.odb``, and its log was kept from the open file. The next step
then stopped on the missing ``5_1_grt.sdc``. That file equals
``4_cts.sdc`` in every run of this flow (R26, HR38), so it was copied back,
the deleted global-route database was replaced by a placeholder, and the
flow went on from ``5_3_fillcell`` with the same commit. R30's global-route
log is lost.

2 Results
=========

The ECO after routing reported::

   R30   ECO electrical check 1: 21 pins over the limits, hold slack -0.025 ns, setup slack -0.141 ns
         ECO electrical result: 0 pins over the limits, hold slack 0.020 ns, setup slack 0.113 ns
   HR38  ECO electrical check 1: 19 pins over the limits, hold slack -0.036 ns, setup slack -0.050 ns
         ECO electrical result: 0 pins over the limits, hold slack 0.021 ns, setup slack 0.053 ns

The sign-off figures of the two layouts, from the release runs and the
project's checks on the same sign-off parasitics, are given in the table.

==========================  =========================  =========================
Figure                      R30                        HR38
==========================  =========================  =========================
Setup, slow, ``func``       +0.113 ns                  +0.053 ns
Hold, fast                  +0.020 ns                  +0.021 ns
Setup, slow, ``shift``      +22.389 ns                 +20.750 ns
Worst capacitance           290.9 fF of 300            281 fF of 300
Clock-pin slew, typical     110.6 ps                   99.2 ps
Clock insertion, slow       2.419 to 2.849 ns          2.178 to 2.607 ns
Clock skew, slow            0.431 ns                   0.429 ns
IR drop, VDD and VSS        0.11% and 0.12%            0.10% and 0.08%
Power, typical              101.7 mW                   96.9 mW
Standard-cell area          910,805 um2                958,856 um2
Densest region              0.630 (fence of B1)        0.659 (west channel 2)
Release verdict             ``SIGNOFF PASS``, 30       ``SIGNOFF PASS``, 31
                            passed                     passed
==========================  =========================  =========================

``make signoff`` for R30 in its own checkout printed ``SIGNOFF PASS
rgbw_demosaic: 29 passed; not applicable: lock, frozen, rebuilt, levels,
faults`` and its own checks passed. The same target for HR38 printed
``SIGNOFF PASS rgbw_demosaic_hr: 30 passed; not applicable: lock, rebuilt,
levels, faults``, and of its own checks only density failed.

3 Density of the Revision
=========================

HR38's tree stage equals trial HR37's (``4_cts.odb`` the same density table),
with every region within 0.646. After routing, west channel 2 read 0.659
and every other region stayed within 0.65::

   region            tree stage   routed
   fence u_buffer_w1   0.646       0.646
   west channel 1      0.631       0.633
   west channel 2      0.629       0.659
   spine               0.635       0.636
   free core           0.623       0.625

``flow/area_growth.py`` from the tree stage to the final layout puts
1,862 um2 of the 3,364 um2 that the route stage added into west channel 2,
all of it delay cells of the ECO's hold repair. Of the 136 pins that its
129 new delay cells drive, 98 are inputs of delay cells that the tree stage
had placed, 37 are logic inputs and one is an SRAM pin. The budget is missed by 0.009 in that one region, against three
regions and 0.685 in HR28. The row ``density_hr`` of ``signoff/pending``
holds the figure. The routed attempts of this release were HR36 and HR37,
stopped in detailed routing for the net names of R29, and HR38.

4 Not Checked
=============

The ECO does not fence its hold cells, so where its repair lands cannot be
steered from the flow settings, and no run tried to move them.

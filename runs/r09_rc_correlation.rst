.. ==========================================================================
.. r09_rc_correlation.rst
.. Wire RC estimates against sign-off extraction
.. ==========================================================================

=============================================
R09: Estimates against Extraction
=============================================

1 Run
=====

``flow/rc_correlate.tcl`` on R08's routed database (``6_final.odb``, built
on ``07c96d1``) and sign-off's SPEF of each corner, four threads. It compares
the flow's placement estimate of every one of the 53,469 routed nets with
the extracted total capacitance and resistance, by routed length and layer,
fits per-layer values, and times the block under each set of parasitics. A
second part extracted a copy of the database with the flow's nominal rules,
as the ECO does, and compared it endpoint by endpoint with sign-off.

2 Findings
==========

The platform's estimate reads the capacitance of a signal net about 16% low
at every length (median extracted over estimate 1.15, over 50,910 nets). Its
wire resistance is up to six times the extracted 0.44 ohm/um on Metal2, and
it leaves out about 20 ohm a via. The 183 nets over 1,000 um read 2.7 times
low, because they are routed well beyond their Steiner length (for example
``net13194``, 1,910 um routed against 563 um estimated, 0.416 pF against
0.098 pF). That is the R06 case of long nets with small drivers, and no
per-unit value covers it.

The table gives the slow-corner setup of R08's layout under each set of
parasitics.

=================================  =========  =========
Parasitics                          WNS (ns)   TNS (ns)
=================================  =========  =========
Placement estimate, platform RC    +0.205     0.000
Placement estimate, fitted RC      -0.356     -10.51
Sign-off SPEF                      -0.507     -6.26
=================================  =========  =========

The fitted estimate lies 0.15 ns from sign-off, inside the 0.3 ns aimed at.
The fitted values are in ``flow/set_rc.tcl``, which every stage now reads
(``LAYER_PARASITICS_FILE``); the place-repair hook reads it again after the
platform's detailed placement step loads its own.

The nominal extraction of a copy equals sign-off's typical SPEF net for net
(C and R ratio 1.0000 at the 10th, 50th and 90th percentile). Sign-off's
slow and fast SPEF differ from it only in their header, ``*C_UNIT 1.12 PF``
and ``0.88 PF`` with ``R_UNIT 1 OHM``. The ECO had scaled R and C by 1.11
and 0.89, which put its worst 200 setup endpoints 21 ps optimistic on
average (worst -0.476 against -0.507 ns). With C scaled by 1.12 and 0.88
and R kept, the endpoints equal sign-off's exactly. The ECO and the
hand-off SPEF now scale that way (``DMS_ECO_C_SCALE``,
``HANDOFF_C_SCALE``).

3 Not Checked
=============

The values were fitted and judged on the same routed layout, not on the
placement that later runs make. The fast-corner estimate follows from the
sign-off capacitance ratio and was not measured, nor was hold judged on any
estimate. The global-route estimate could not be read from the saved guides
(``GRT-0008``), so its figures were left out.

.. ==========================================================================
.. r08_extraction_copy.rst
.. ECO extraction on a copy of the routed database
.. ==========================================================================

=============================================
R08: ECO Extraction on a Copy
=============================================

1 Run
=====

``make signoff`` on commit ``07c96d1``, started from the R07 build folder.
The content stamps kept every stage up to the clock tree and redid routing,
the ECO inside it, and the finish. Eight threads.

2 Cause and Fix
===============

R06 and R07 failed the sign-off routing check with about 7,500 Metal2,
1,500 to 1,700 Metal3 and 600 to 700 Metal4 minimum-area misses, and DRC
with the same misses, although the router ended each pass with 0
violations. The routing check passed on R06's routing-stage database
(``5_route.odb``, before the ECO) and failed on the same database after
``extract_parasitics`` alone had run on it and it had been saved::

   fail rules/Min_Area/Metal4: 655 in .../diag2/routing/violations.txt

The extraction rewrites the routed wires of the database that it works on
and drops the router's minimum-area patches. Since R08 the ECO writes a
copy of the database, extracts the copy in an openroad session of its own
(``flow/eco_extract.tcl``) and reads the SPEF back, so the routing that is
saved is the router's own.

3 Results
=========

The ECO's figures matched R07's, as they should: the repair saw the same
parasitics, and its route ended the same, except that the saved routing
keeps its patches. The ECO went from -2.975 ns on the routed block to
-0.515 ns after its repair and -0.476 ns after its route (TNS -5.34 ns,
where R07's saved and re-extracted block read -78.9 ns).

Sign-off timing, electrical and clock figures equal R07's. The routing
check passed::

   FAIL  routing      6 of 7 items passed
                      fail pending/*: nothing fails under the pending row
                      rgbw_demosaic:routing: remove the row

DRC passed in the same way (``nothing fails under the pending row
rgbw_demosaic:drc``), and both rows are gone from the pending list. The
verdict was SIGNOFF FAIL only for those two rows, with 23 checks passed;
the open items are setup (-0.507 ns on 44 endpoints), two slew and seven
capacitance pins, clock-pin slew at the typical corner on five pins, and
the record. The project's own checks gave the same figures as R07: scan
flush and four-state pass, clock insertion 3.005 ns (5 ps over the limit)
with skew 0.595 ns, and five channels over 65% (worst 0.829).

4 Not Checked
=============

The ``lock`` check is N/A in the clean checkout, which lies outside the
project's workspace, and passed on the project's own checkout. The record
file was not renewed, because the layout does not pass.

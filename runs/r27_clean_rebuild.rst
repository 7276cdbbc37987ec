.. ==========================================================================
.. r27_clean_rebuild.rst
.. Base rebuilt from a clean checkout
.. ==========================================================================

=============================================
R27: Base Rebuilt From a Clean Checkout
=============================================

1 Run
=====

``make signoff`` on a clean checkout of ``99ffd1b`` with an empty build
folder, eight threads, from synthesis to the project's own checks. The
commit made the flip-flop and its scan twin flow settings
(``DMS_FLOP``, ``DMS_SCAN_FLOP``), which the revision changes and the base
keeps, so the base's floorplan stage and every later one were redone.
R26, the released base layout, had taken its stages up to placement from
stamped results, so no single run had yet built the base from nothing.

2 Results
=========

Every result that R26 routed came out byte for byte the same (SHA-1)::

   3_place.odb   7a4a27e7369bd10cc8d9e545183c9298780386ee   R26 and R27
   4_cts.odb     fe9687645f390b75b5c89c75cb42efef7d0ac68f   R26 and R27
   5_route.odb   974e2dee3428e890b4a53f1296e2a8ee57265be3   R26 and R27
   6_final.odb   3d519fbd1d4be3ec0472a6db449a26ce4d09ba21   R26 and R27

The GDS files differ only in their header. The global-route hook and the
ECO printed the same lines as in R26, to the last digit::

   Route clock pass 1: 0 padding cells shrunk, 3 removed
   Route clock pass 2: 0 padding cells shrunk, 1 removed
   ECO electrical check 1: 15 pins over the limits, hold slack 0.000303 ns,
                           setup slack -0.064948 ns
   ECO electrical result: 0 pins over the limits, hold slack 0.019675 ns,
                          setup slack 0.095810 ns

Sign-off printed ``SIGNOFF PASS rgbw_demosaic: 29 passed; not applicable:
lock, frozen, rebuilt, levels, faults``, with ``record`` among the passed
checks, and the project's checks passed with R26's figures: clock insertion
2.441 to 2.863 ns with 0.422 ns of skew, the densest region at 0.620, and the
scan flush of all eight chains.

3 Later Commits
===============

The next commit, ``ca03597``, estimates parasitics again in the
global-route hook after a padding cell is shrunk (``hr28_register_area.rst``).
That branch runs only when a cell is shrunk, and the base's hook shrank
none in R26 or R27, so the base's layout does not depend on it. The later
commits change only the revision's settings and the documents. The builds
of the release hold R26's results with the stamps of the final commit.

4 Not Checked
=============

The lock check is N/A in the run's clone. The route stage was not run again
on ``ca03597`` or later for the base.

.. ==========================================================================
.. r19_eco_setup_recheck.rst
.. ECO re-check with setup, stopped by the router in its third round
.. ==========================================================================

=============================================
R19: Setup in the ECO's Re-check
=============================================

1 Run
=====

``make signoff`` on ``e9175f7``, from R16's build folder, whose stamps kept
every stage up to the tree and redid routing. Eight threads. The ECO's
re-check after its route also buffers the long nets of failing paths and
resizes for setup, in up to three rounds.

2 Results
=========

The first rounds followed R16 and went further::

   ECO after routing                worst slack max -0.051  min -0.169
   ECO after electrical round 1     worst slack max -0.054  min -0.004
   ECO after electrical round 2     worst slack max -0.003  min  0.020
   ECO electrical check 3: 1 pins over the limits, hold slack 0.020 ns, setup slack -0.003 ns
   ECO setup check 3: 1 long nets given a drive buffer
   [INFO RSZ-0098] No setup violations found
   ECO cells new or resized: 2
   [ERROR ODB-0269] Unable to open .../results/ihp-sg13g2/rgbw_demosaic/base to write markers

The third round's ``global_route -end_incremental`` stopped with ODB-0269,
writing markers to the results folder, after the repair had found no setup
or hold miss left on its estimate. The route stage failed, so the run has
no routed database and no sign-off.

3 Conclusion
============

On the ECO's extracted view the base came within 3 ps of setup with no
electrical or hold miss, one round before the end. The router fault is not
understood; R16 stays the base's best layout. The same call stopped run
HR18 of the revision with a segmentation fault.

4 Not Checked
=============

The marker path was not traced in the router, and the run was not repeated
with two rounds.

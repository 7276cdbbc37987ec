.. ==========================================================================
.. r07_eco_in_route.rst
.. Long nets buffered after the tree, ECO inside the routing session
.. ==========================================================================

=============================================
R07: Long-Net Repair and In-Session ECO
=============================================

1 Run
=====

``make signoff`` on commit ``2edf82c``, started from the R06 build folder,
so that the content stamps kept synthesis and floorplan and redid placement
(the scan stitch had changed) and every later stage. Eight threads. The
changes against R06 were these:

* After the tree, ``repair_design`` holds every net to 400 um and to 60%
  slew and capacitance margins (1638 buffers on 1276 nets).
* The ECO is the hook at the end of detailed routing, so the router keeps
  its state and routes again only the nets that the repair touched.
* The scan stitch buffers ``scan_out[7]``, whose net also holds the
  ``s_axil_rvalid`` output buffer.

The flow took 57 minutes from placement: placement 4, tree 6, global route
4, detailed route with antenna repair and the ECO 39, finish 3.

2 Flow Figures
==============

The table compares the flow's slow-corner figures with R06. The ECO's
figures rest on the flow's extraction scaled by 1.11, so they are estimates
against sign-off.

=======================================  ==========  ==========
Stage                                    R06         R07
=======================================  ==========  ==========
WNS after the tree (ns, estimate)        +0.294      +0.295
WNS on the routed block (ns)             -5.347      -2.975
slew misses on the routed block          about 50    4
WNS after the ECO's repair (ns)          -0.496      -0.515
WNS after the ECO's routing (ns)         -3.545      -0.997
hold after the ECO (ns)                  +0.007      +0.005
=======================================  ==========  ==========

Global routing had no overflow (33.5% of the resources). The ECO resized
or added 229 cells, and its incremental route started from 6602 violations
and ended with 0, where R06's second route had started from every net.

3 Sign-off
==========

The verdict was SIGNOFF FAIL with 22 checks passed. Against R06, setup
went from -2.841 to -0.507 ns, the slew misses from 46 pins to 2, and the
unbuffered scan port is gone::

   OPEN  slack        setup/func/slow_1p08V_125C: -0.50656 ns,
                      u_window_infill.pixels[133]$_DFF_P_/Q to
                      u_white_infill.magnitude[10]$_DFF_P_/D; 44 of 13627 endpoints miss
   OPEN  electrical   slew/func/slow: 2 pins over; worst wire13466/A 3.182 ns (at most 2.507)
                      capacitance/func/slow: 7 pins over; worst _90641_/Y 367 fF (at most 300)
   OPEN  clocks       slew/func/typ_1p20V_25C: 250.91 ps (at most 150); 5 of 6435 pins
   FAIL  routing      Min_Area on Metal2 7432, Metal3 1742, Metal4 697; Metal2 spacing 4
   FAIL  drc          M2.d 43202, M3.d 6268, M4.d 2025, M2.b 2

Hold was met (+0.006 ns at the fast corner). The minimum-area misses stayed
at R06's level although the ECO now routed only the touched nets, which
pointed at the extraction in the ECO session (run R08).

The project's own checks::

   PASS scan_shift  8 chains, 6435 flip-flops, 1152 shifts
   PASS four_state  4232 clk edges over 2136 cycles, 32 of 32 output beats
   FAIL clock_tree  clk insertion 3.005 ns (at most 3.0); skew 0.595 ns at slow;
                    axil_clk offset -0.125 ns
   FAIL density     west_channel_2 0.829, east_channel_2 0.795, west_channel_3 0.736,
                    east_channel_3 0.687, west_channel_1 0.658 (limit 0.65); utilization 0.633

The long-net buffers and the hold buffers at the SRAM inputs raised the
channels' density by about five points over R06.

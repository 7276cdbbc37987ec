.. ==========================================================================
.. r06_full_pass.rst
.. First full pass of the current flow, with the routed-block ECO
.. ==========================================================================

=============================================
R06: Full Pass with the Routed-Block ECO
=============================================

1 Run
=====

``make signoff`` on a clean checkout, synthesis to the tree on commit
``5cec03f`` and the routing and ECO stages on commit ``ad65cad`` (the later
commits change only the ECO stage, so ``make`` on ``ad65cad`` rebuilds the
same layout). The project's own checks ran on the same layout with the
sign-off run's SPEF (``make own-checks``). Eight threads throughout.

The flow stages took 100 minutes: synthesis to placement 6, tree 8, global
route 5, detailed route 41 (two passes, the second after antenna repair),
ECO 38 and the final report and GDS 3. The sign-off run took about 30 minutes.

2 Flow Figures
==============

The table gives the flow's own slow-corner figures at each stage. Up to the
tree they rest on estimated parasitics, and the ECO's on the flow's
extraction scaled by 1.11, so they are estimates against sign-off.

======================================  =========  ==========  =========
Stage                                   WNS (ns)   TNS (ns)    Hold (ns)
======================================  =========  ==========  =========
placement, after repair                 -0.172     -0.488      --
tree, after chain removal and repair    +0.294     --          +0.050
ECO, on the routed block                -5.347     -230.2      -0.104
ECO, after repair, before routing       -0.496     -2.615      +0.020
ECO, after routing again                -3.545     -110.1      +0.007
======================================  =========  ==========  =========

Global routing had no overflow (32.8% of the resources). Detailed routing
ended with 0 violations, and one antenna repair left 0. The tree step
removed 98 rebuffer cells in chains (run R05) and ended 6 ps short of its
0.3 ns margin.

3 Cause of the Routed Misses
============================

The extracted block shows about 50 nets with slews of 3 to 4.3 ns against
the library's 2.51 ns, all on long nets with small drivers that the
estimate before routing had passed::

   u_buffer_b2.pack[51]$_DFF_P_/D          2.51    4.31   -1.81 (VIOLATED)
   _79988_/A                               2.51    4.22   -1.72 (VIOLATED)
   u_buffer_b4.u_gate_step.u_cell/GATE     2.51    4.01   -1.50 (VIOLATED)

The driver of ``u_buffer_b2.pack[56]`` (a ``sg13g2_nand3_1``) has its loads
691 um apart, and the placement estimate gives its net about 0.12 pF where
the extraction gives about 0.4 pF. The clock-gate enables of B1 to B4 share
one net across the west column. These nets set the setup miss, because
their slew reaches every path through them.

The ECO repaired them on the extracted parasitics, and its estimate before
routing came to -0.496 ns. Routing the whole block again then gave other
routes, and the slews came back on most of the same nets (-3.545 ns). The
ECO must route again only what it changed, which the detailed router did
not do in a new session (on the R03 database it took the old wires for
obstacles and stayed near 500,000 violations), or the long nets must be
buffered before routing by length rather than by the estimate.

4 Sign-off
==========

The sign-off command ran in full, in both modes.

The verdict was SIGNOFF FAIL: 22 checks passed, among them placement,
structure, antenna, crossings, equivalence, gate simulation, LVS, IR drop
and power, and these failed::

   OPEN  slack        setup/func/slow_1p08V_125C: -2.841 ns,
                      u_frame_control.preload$_DFF_PN0_/Q to
                      u_buffer_b3.u_gate_step.u_cell/GATE; 50 of 13627 endpoints miss
   OPEN  electrical   slew/func/slow: 46 pins over; worst u_buffer_b2.pack[51]$_DFF_P_/D
                      3.885 ns (at most 2.507); capacitance/func/slow: 22 pins over;
                      worst fanout14638/X 565.8 fF (at most 300);
                      port_buffers: scan_out[7]
   OPEN  clocks       slew/func/typ_1p20V_25C: 164.67 ps (at most 150); 5 of 6435 pins
   FAIL  routing      Min_Area on Metal2 7602, Metal3 1486, Metal4 620; Metal2 spacing 22
   FAIL  drc          M2.d 42158, M3.d 5539, M4.d 1811, M2.b 10, M2.a 1
   FAIL  rtl          nothing fails under the pending row rgbw_demosaic:rtl

Hold was met at every corner (+0.010 ns at the fast corner), and shift
mode met setup by 21.6 ns. The ``rtl`` failure only asks to remove the
pending row that R03 needed, since this layout matches the frozen RTL.

The same sign-off routing check on the routing stage's own database
(``5_route.odb``, before the ECO) passed, so the rule misses come from the
ECO's second detailed route in a new session. The ``scan_out[7]`` miss
comes from the scan stitch, which took the port for buffered because the
chain's last flip-flop also drives the ``s_axil_rvalid`` output buffer.

The project's own checks on the same layout and the sign-off SPEF::

   PASS scan_shift  8 chains (7 x 896 on clk, 163 on axil_clk), 6435 flip-flops, 1152 shifts
   PASS four_state  4232 clk edges over 2136 cycles, 32 of 32 output beats
   FAIL clock_tree  clk insertion 3.115 ns (at most 3.0), skew 0.677 ns (at most 0.6) at slow;
                    axil_clk 2.450-2.491 ns, offset -0.141 ns; fast skew 0.417 ns
   FAIL density     west_channel_2 0.783, east_channel_2 0.744, west_channel_3 0.690,
                    east_channel_3 0.659 (limit 0.65); utilization 0.617

The 33 clock pins over 2.9 ns are all in the solver, at the end of one
gated branch that the second route lengthened.

5 Not Checked
=============

The ``lock`` check is N/A in the clean checkout, which lies outside the
project's workspace. It passed on the same commit in the project's own
checkout (``signoff run --only lock``). The record file was not renewed,
because the layout does not pass.

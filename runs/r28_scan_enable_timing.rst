.. ==========================================================================
.. r28_scan_enable_timing.rst
.. Base layout R26 timed with the scan enable free in shift mode
.. ==========================================================================

=============================================
R28: Scan Enable Timed on the Base
=============================================

1 Run
=====

``make signoff`` for the base on commit ``9293782``, in a build rebuilt
from a clean checkout earlier in the same session. The flow stages gave
R26's databases again, byte for byte (SHA-1 ``7a4a27e`` for
``3_place.odb``, ``fe96876`` for ``4_cts.odb``, ``974e2de`` for
``5_route.odb`` and ``3d519fb`` for ``6_final.odb``), so the run timed R26's
layout. The only change to sign-off was ``constraints/shift.sdc``, which no
longer holds ``scan_en`` at 1 but gives it an input delay of 0 to 10 ns
from the mean ``clk`` arrival, as the other shift-mode inputs have.

2 Result
========

Sign-off failed in two checks::

   FAIL  crossings    4 of 5 items passed
         fail unlisted/shift: 205 crossings with no [[crossing]] entry:
         u_axil_regs.apply_request (axil_clk) to u_config_shadow.request_seen (clk), ...
   FAIL  slack        34 of 36 items passed
         fail setup/shift/slow_1p08V_125C: -3.9244 ns (at least 0), scan_en to
         u_buffer_b5.pack[3]$_DFF_P_/SCE; 101 of 20095 endpoints miss, by 171.1 ns in all
         fail hold/shift/fast_1p32V_m40C: -0.060601 ns (at least 0), scan_en to
         u_axil_regs.frame_height[9]$_SDFFE_PN1P_/SCE; 1 of 20095 endpoints miss

``make scan-enable-report`` on the same layout and sign-off parasitics::

   sinks             6477   (6,435 scan flip-flops' SCE, 37 clock gates, 5 antenna diodes)
   buffers           1164
   depth             69 buffers in series at most
   slow  latest arrival    31.361 ns at u_buffer_b5.capture[0]$_DFF_P_/SCE
   fast  earliest arrival   0.115 ns at u_axil_regs.frame_height[9]$_SDFFE_PN1P_/SCE

3 Cause and Fix
===============

Timing-driven placement buffers every net above the fanout limit, and on
the enable it built a string rather than a tree, whose far end, 69
buffers from the port, reaches the registers of B5. With the tester's 10 ns window
the enable then arrives 3.9 ns after the next clock edge. At the other end
the ``axil_clk`` registers beside the port are reached through one buffer,
0.06 ns too early for the hold check across the two clocks.

The crossings appear because shift mode now times the functional paths as
well. The tester drives both clock ports in phase, and the configuration
now says so (``related_clocks``).

The base layout therefore changes, and only in this respect: its resize
hook builds the enable as a tree, eight sinks to a driver, as the revision
does (``flow/scan_enable_tree.tcl``), and from the tree stage on the flow
times the enable at the core clock, so that the tree gets hold repair. The
base is built and signed off again as R29.

4 Other Checks
==============

Every other item of the sign-off command passed on R26 again, DRC
included, and so did the project's own checks (scan flush, four-state,
clock tree, density). The record check failed as well, since the timed
endpoints and the exceptions of shift mode changed with the constraints
(27,895 to 34,367 endpoints). The record is written again on the new
layout.

.. ==========================================================================
.. hr42_final_eco.rst
.. Final ECO of the revision on HR41's routed layout
.. ==========================================================================

=============================================
HR42 to HR50: Final ECO on HR41
=============================================

1 Runs
======

HR41's release run failed in two checks of the sign-off command: one
antenna net and four clock pins over the 150 ps clock-pin slew at typical.
Both are faults of the routed layout, so they were mended by an ECO on
HR41's finished database (``make REVISION=hr eco``, ``flow/final_eco.tcl``),
which writes its result into ``results/.../hr_eco``. Every run read the same
HR41 database at eight threads. The table gives the runs.

======  ===========  ============================================  ==========================
Run     Commit       ECO                                           Outcome
======  ===========  ============================================  ==========================
HR42    ``5b34b8a``  one driver copy beside the driver, one        7 trunk nets open
                     diode, trunks routed as read
HR43    working      trunks without their rule while the router    routing and antenna pass
        tree         works
HR44    working      trunks held as special wiring                 DRT-0218
        tree
HR45    working      the same, guides cleared                      crash
        tree
HR46    working      held, in a session read from DEF              stopped, no convergence
        tree
HR47    working      as HR43, copies named apart from their nets   207 ps at one pin
        tree
HR48    ``0cb8386``  one copy beside the far group                 setup -0.107 ns
HR49    ``b7feb61``  two copies, beside the driver and the group   303.2 fF at one pin
HR50    ``8baba32``  the long wire at the trunk's rule             SIGNOFF PASS
======  ===========  ============================================  ==========================

2 Faults of HR41
================

The failing pin is a scan input. ``eco_split_122766`` runs from its
``sg13g2_buf_8`` at (406, 112) um to ``u_buffer_b2.pack[59]/SCD`` at
(412, 581) um, in the fence of ``u_buffer_b2``, and the routed block's
antenna check reported for the pin's Metal3::

   Pin:   u_buffer_b2.pack\[59\]$_DFF_P_/SCD (sg13g2_sdfrbpq_1)
     Layer: Metal3
       Cumulative area ratio:  389.73
       Required ratio:  200.00 (Cumulative area) (VIOLATED)

The router's antenna repair had put seven ``sg13g2_antennanp`` on the net,
all legalized outside the fence, 23 to 45 um from the pin, and none of them
protected it. The route stage's ECO split this net after that repair, and
its re-check rounds do not judge antennas.

The four clock pins hang on one leaf of the frame control's gated clock.
Its ``sg13g2_buf_8`` at (383, 134) um drove about 1,100 um of wire to sinks
at (320, 622), (827, 281), (238, 104) and (241, 97) um, and even the two
near pins read 162 ps::

   u_frame_control.infill_west_edge[1]$_DFF_P_/CLK      0.198
   u_frame_control.ratio_east_edge[0]$_DFF_P_/CLK       0.163
   u_frame_control.ratio_remaining[1]$_DFF_PN0_/CLK     0.163
   u_frame_control.ratio_remaining[2]$_DFF_PN0_/CLK     0.162

The ECO's own reading of these slews, at typical on its nominal
extraction, gave sign-off's figures to the picosecond.

3 Trunk Nets in a New Session (HR42 to HR46)
============================================

HR42 grouped the leaf's sinks, kept the two near ones on the driver and
gave each far sink a copy of the driver placed beside it. It put a diode in
the fence of ``u_buffer_b2``, 6.4 um from the pin. The router, run in a new
session on the routed block, then reported antenna misses on two trunk
nets, which the ECO had not touched, and its rounds added four more diodes
until none was left. ``make signoff`` on the result was stopped in DRC,
after these failures::

   FAIL  routing      4 of 7 items passed
         fail opens: 7 of 58687 signal nets open: clock_trunk_up_2_clk
         (clock_eco_pad_522693/A on Metal1 at 1425.628 1188.600 um does not
         reach clock_trunk_up_2/X), ...
         fail rules/Min_Area/Metal4: 7 ...
   FAIL  parasitics   0 of 3 items passed

A comparison of the two databases showed that the router had rewritten
every one of the 33 nets with a non-default rule (the trunks) and only 18
other nets. HR43 took the rule off those nets before routing and put it
back before the write. The router then wrote the trunks again but left
them closed, each within 1.5% of its length, and a sign-off run of the
routing and antenna checks alone passed on the result.

Three runs tried to keep the trunks out of the router's reach instead, by
holding them as special wiring with their shapes as fixed special boxes.
HR44 stopped with ``DRT-0218 Guide is not connected to design for net
clock_trunk_east_middle_1_clk``, since the held nets kept their guides.
HR45 cleared them, routed to 0 violations, and crashed as the router wrote
its access points back (``Signal 11`` in
``drt::io::Writer::updateDbAccessPoints``). HR46 wrote the edited layout as
DEF and routed in a session read from it, and the router did not converge
(146 violations, then 17, then 55 at its 33rd iteration, on Metal2 spacing
and shorts). It was stopped, and HR43's way was kept.

4 Clock Leaf (HR47 to HR50)
===========================

In HR42 and HR43 the copies had the same names as their nets, and the
nodes of those nets in the SPEF read as pins of the copies, so their slews
were not measured. With the names apart, HR47 read the far pin at 207 ps:
its copy stood beside the original driver and drove 565 um of wire alone
(0.205 pF at typical), with 92 ps at its own output.

HR48 placed the copy beside its group instead, so the long wire lay on the
leaf's input net. That net's other branches then arrived later, the
frame control's ``infill_east_edge`` flip-flops by 0.21 ns (2.641 to
2.853 ns at the slow corner), and sign-off's slack check failed::

   fail setup/func/slow_1p08V_125C: -0.10687 ns (at least 0),
   u_frame_control.infill_east_edge[1]$_DFF_P_/Q to u_window_infill.pixels[231]$_DFF_P_/D

It also failed the capacitance check on ``place16818``, as HR49 did below,
and its sign-off run was stopped in DRC.

HR49 gives each far group two copies: one beside the driver on the input
net, which drives the long wire, and one beside the group. The far pins
gain one buffer (``infill_west_edge[1]`` 2.679 to 2.776 ns, ``ratio_east_edge[0]``
2.640 to 2.729 ns at the slow corner), the near pins lose their long wire
(2.639 to 2.494 ns), and the other branches stay within 0.012 ns. Paths
from the far flip-flops had over 2.1 ns of setup slack in HR41 and paths
into them over 0.24 ns of hold slack. Setup, hold, routing and the clock
checks passed, but the long wire ran beside ``net16815`` and its coupling
(25.9 fF) brought that net's driver over its limit::

   fail capacitance/func/slow_1p08V_125C: 1 pins over; worst place16818/X 303.2 fF (at most 300)

HR50 routes the long wires at the trunk's rule of double width and
spacing, and the ECO reported::

   final_eco_clock_driver_1 placed 21.0 um from clkbuf_4_9_0_u_frame_control.step_clk
   final_eco_group_driver_1 placed 15.0 um from u_frame_control.infill_west_edge\[1\]$_DFF_P_
   final_eco_clock_driver_2 placed 27.8 um from clkbuf_4_9_0_u_frame_control.step_clk
   final_eco_group_driver_2 placed 13.0 um from u_frame_control.ratio_east_edge\[0\]$_DFF_P_
   final_eco_diode_1 placed 6.4 um from u_buffer_b2.pack\[59\]$_DFF_P_
   Final ECO after repair: 0 clock pins over 0.150 ns at typical
   Final ECO after repair: 0 antenna pins

The ECO of HR50 took 10 minutes at eight threads, its final report and
GDS included.

5 Sign-off of HR50
==================

``signoff run --record`` wrote the revision's rows of
``runs/signoff.csv``, and ``signoff run --release`` printed::

   SIGNOFF PASS rgbw_demosaic_hr: 31 passed; not applicable: rebuilt, levels, faults

``frozen`` passed against R33's final layout. The project's checks ran on
the record run's parasitics. The scan flush, four-state, reset release and
clock tree checks passed, and the density check failed as on HR41::

   FAIL density 1 regions over 0.65 (west_channel_1 0.663); utilization 0.627
   (962367 of 1534734 um2), densest west_channel_1 0.663, west_channel_2 0.645, ...

The table compares the release runs of HR41 and HR50.

===================================  ===================  ===================
Figure                               HR41                 HR50
===================================  ===================  ===================
Antenna nets over the rule           1 (ratio 389.7)      0
Clock pins over 150 ps at typical    4 (worst 198.1 ps)   0 (worst 133.0 ps)
Setup slack, slow, ``func`` (ns)     +0.050               +0.048
Hold slack, fast (ns)                +0.021               +0.021
Worst capacitance (fF)               294                  294
Clock insertion, slow (ns)           2.861                2.849
Clock skew, slow (ns)                0.563                0.560
Densest region                       0.663                0.663
Standard-cell area (um2)             962,267              962,367
Power, typical (mW)                  97.7                 97.8
DRC, LVS                             pass                 pass
===================================  ===================  ===================

``make signoff`` was not run on HR50 as one target, and the revision's
layout was not rebuilt from synthesis for this release: the ECO ran on the
HR41 database of the release 1.2 build. The density miss is left open in
``signoff/pending``. The ECO's copies of the leaf driver stand in west
channel 1 beside the original (47 um2), which leaves the figure at 0.663.

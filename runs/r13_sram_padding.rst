.. ==========================================================================
.. r13_sram_padding.rst
.. Full run stopped at global routing: SRAM clocks late
.. ==========================================================================

=============================================
R13: SRAM Clock Padding
=============================================

1 Run
=====

``make signoff`` on ``55a1338`` from a clean build folder, eight threads:
R10 and R11 together, the fitted wire values, ties in 60 um squares, the
SRAM clock pins on the trunk junctions with 0.15 ns of advance, the
balance on the platform's clock values, and the ECO's clock balance and
electrical re-check. It was stopped during global routing once the tree's
report had been read.

2 Cause and Fix
===============

The tree balanced the registers within 0.22 ns, but the SRAMs came last
instead of first, and hold repair added more buffers than in R08::

   Clock clk   6282 sinks  earliest 2.617  latest 3.027  mean 2.714  skew 0.411 ns
   [INFO RSZ-0032] Inserted 1951 hold buffers.

A walk of the tree on ``4_cts.odb`` put the ten SRAM clock pins at 2.67 to
3.06 ns against a register median of 2.72 ns. The padding of a sink went at
its instance's origin, which for an SRAM lies up to 784 um from its clock
pin, so each delay cell drove that wire. Since ``fe08e8c`` the padding goes
at the pin. The tree stage was run again on R13's placement with the fix
(four threads, stopped after the repair)::

   Clock clk   6282 sinks  earliest 2.475  latest 2.811  mean 2.713  skew 0.336 ns
   [INFO RSZ-0032] Inserted 969 hold buffers.

The table compares the tree stage of the three databases.

==========================  ===========  ===========  ===========
Figure                      R08          R13          R13, fixed
==========================  ===========  ===========  ===========
Register arrivals (ns)      2.480-2.723  2.617-3.027  2.650-2.811
SRAM clock pins (ns)        on the taps  2.67-3.06    2.475-2.55
Hold buffers                1,524        1,951        969
Tie cells                   1,893        1,311        1,311
==========================  ===========  ===========  ===========

3 Not Checked
=============

Neither run was routed. The SRAM arrivals of the fixed tree were read from
its balance report and its earliest sink, not walked pin by pin.

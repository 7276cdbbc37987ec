.. ==========================================================================
.. integration.rst
.. Integration notes for the demosaic block
.. ==========================================================================

==============================================
Guillemot-DMS RGBW Demosaic: Integration Notes
==============================================

1 Block
=======

``rgbw_demosaic`` is a hardened block with one instance in the SoC, between
the depacker on its west side and the tone-mapping block across the die on
its east side. Its pins, outline and supply pins are fixed at RTL freeze and
are kept by the later revision ``rgbw_demosaic_hr``, so either revision drops
into the same place.

2 Clocks
========

Both clocks come from the SoC clock controller and enter at the southwest
corner. The table gives what the block expects at its pins.

=============  =========  ====================================================
Port           Period     Requirement at the block boundary
=============  =========  ====================================================
``clk``        8.47 ns    Free-running in functional mode
``axil_clk``   16.94 ns   ``clk`` divided by two, each rising edge aligned
                          with every second rising edge of ``clk``
=============  =========  ====================================================

The two clocks are one synchronous domain, and no synchronizer lies between
them. The skew between the ``clk`` and ``axil_clk`` ports must stay within
0.10 ns in either direction at every corner. The constraints add that figure
to the setup and hold uncertainty of every path between the two clocks, so
the block closes with either clock early. In scan shift both ports are driven
at 25 MHz in phase.

3 Resets
========

``rst_n`` and ``axil_rst_n`` are active low and may be asserted at any time,
alone or together. Each must stay low for at least four cycles of its own
clock, and both clocks must run during the reset. The effects of each reset
alone are in the interface description, section 4. The SoC may release the
two resets in any order.

4 Pixel Streams
===============

The depacker must respect the horizontal blanking of 32 cycles and the
vertical blanking of ``4L + 64`` cycles, where ``L`` is the line period of the
frame that ends. It cannot be stalled, since the input has no ready. The
tone-mapping block must hold ``m_axis_tready`` high while a line leaves,
because the block does not wait, and a lost beat only sets ``STATUS.DROP``.
An output line leaves four line periods plus 31 cycles after its input line
(33 at ``WINDOW_COLS = 7``), within the bound of four line periods plus 40
cycles that the statistics block needs. The last four lines of a frame keep
that latency up to a line period of 65,535 cycles and leave earlier above it.

5 Test
======

``scan_mode`` and ``scan_en`` must be held low in functional mode. In test
mode ``scan_mode`` is held high for the whole test and bypasses the two
reset synchronizers. ``scan_en`` high selects the scan data at every scan
flip-flop and opens every clock gate through its test enable, and low
returns them to their functional inputs for the capture cycle.

5.1 Chains
----------

Every flip-flop is a scan flip-flop on one of eight chains. Chains 0 to 6
hold the ``clk`` flip-flops in seven strips of equal length from west to
east, and chain 7 holds the ``axil_clk`` flip-flops. The chains of each
revision are stitched by the flow from the placed layout, so their lengths
below are those of the released layouts.

=========  ============  ===============  ================  ==============================
Chain      Clock         Base length      Revision length   Ports
=========  ============  ===============  ================  ==============================
0 to 6     ``clk``       899 or 900       993 or 994        ``scan_in[n]``, ``scan_out[n]``
7          ``axil_clk``  162              181               ``scan_in[7]``, ``scan_out[7]``
Total                    6,457            7,135
=========  ============  ===============  ================  ==============================

The tester drives both clock ports at 25 MHz in phase, so chain 7 shifts on
``axil_clk`` in step with the others. ``scan_in`` and ``scan_en`` may change
from 0 to 10 ns after a rising clock edge at the block's registers, and
``scan_out`` is valid from 0 to 10 ns after that edge until the next one.
Sign-off times shift and capture in both revisions with these windows, and
the shift-mode Liberty views (section 7) carry the same arcs.

5.2 Scan Enable
---------------

``scan_en`` fans out to the scan enable of every scan flip-flop and the test
enable of every clock gate. Sign-off times it in shift mode, setup and hold
at the slow and fast corners, from the port with its 0 to 10 ns window. The
table gives its depth and insertion delay on each released layout, from
``make scan-enable-report`` with sign-off's parasitics.

==========================  ====================  ====================
Figure                      Base (R33)            Revision (HR50)
==========================  ====================  ====================
Sinks                       6,497                 7,176
Buffers                     1,011                 1,084
Buffers in series, at most  17                    14
Latest arrival, slow        4.57 ns               4.05 ns
Earliest arrival, fast      0.69 ns               0.60 ns
==========================  ====================  ====================

The sinks are the scan enable pins of the scan flip-flops, the test enables
of the clock gates and a few antenna diodes. The tree has four levels of
drivers, and repair adds repeaters on its long upper nets and delay cells
for hold.

With the tester's window of up to 10 ns, the enable therefore settles at
every pin about 26 ns before the next clock edge. One full shift cycle
between the last shift edge and the capture edge, and one between the
capture edge and the first shift edge, is enough in both revisions.

5.3 Resets
----------

``rst_n`` and ``axil_rst_n`` must be held high during shift and capture.
With ``scan_mode`` high they reach the clear pin of every flip-flop without
the synchronizers, so a low pulse empties the chains. Sign-off's shift mode
holds both at 1.

5.4 SRAMs in Capture
--------------------

The SRAMs' BIST ports are tied inactive inside the block, and the macros are
not tested through the chains. Their functional port stays live in test
mode: enable, write and address come from scan flip-flops of each line
buffer, so the macro may read or write any word during shift and capture.
``A_DOUT[59:0]`` of each SRAM reaches the 60 scan flip-flops of its line
buffer's capture register through a clock gate, which loads in the capture
cycle whenever the scanned-in state sets its enable. Those 600 flip-flops
then hold data that the patterns cannot predict, and the tester must mask
them in every pattern that captures. ``A_DOUT[63:60]`` reaches no
flip-flop, and the write data ``A_DIN`` is observed only through the macro,
so faults on it are not covered by scan.
6 Supplies
==========

The block has one supply pair, VDD and VSS, at 1.2 V nominal. The SRAM array
supply joins VDD inside the block. The supply pins are the block's TopMetal1
straps. TopMetal2 is left entirely to the chip, and the chip's TopMetal2
straps must land on those TopMetal1 straps.

The block's drop figure assumes the chip's TopMetal2 grid given in the table,
fed at every crossing with a TopMetal1 strap of the same net. A coarser chip
grid raises the block's drop.

=============================  ==============================================
Chip TopMetal2 strap           Value
=============================  ==============================================
Width                          10 um
Pitch, each net                150 um, horizontal
First VDD strap                37.5 um above the block's lower edge
First VSS strap                112.5 um above the block's lower edge
=============================  ==============================================

The static drop limit of 3% on each net is shared between the levels, since
their drops add. The block takes 1% of VDD (12 mV) and 1% of VSS as its share
and leaves 2% to the chip's grid and package. Its measured drop on the
sustained workload is in the run records and the README.

7 Views
=======

``make handoff`` writes the views of the base revision, and ``make
REVISION=hr handoff`` those of ``rgbw_demosaic_hr``, from the routed
database of the same checkout. The table lists them and says which rest on
an estimate.

==================  ==========================================================
View                Content and basis
==================  ==========================================================
GDS, LEF            The routed layout and its abstract, pins on Metal2 to
                    Metal5 at the edges given in the interface description
Netlist             The routed netlist with scan
SPEF                Typical: the flow's nominal extraction, equal net for net
                    to the sign-off extraction. Slow and fast: the typical
                    capacitance scaled by 1.12 and 0.88 with the resistance
                    kept, as the sign-off corners do
Liberty             Slow, typical and fast timing models in functional mode,
                    each written in a session of its own from the SPEF of its
                    corner, and the same three in shift mode at 25 MHz with
                    the arcs of ``scan_in``, ``scan_out`` and ``scan_en``.
                    The checks are scalar
SDC                 One file a mode, with the port budgets counted from the
                    mean clock arrival of the routed tree
Pin order           Edge and order of every pin
==================  ==========================================================

The SRAM Liberty of the kit gives ``A_DOUT`` a ``max_capacitance`` of 6.4e-14
in a library whose unit is the pF, a unit slip for 0.064 pF. The flow and the
views use 0.064 pF, and a chip flow that reads the kit's file must make the
same correction, or its repair stops on those pins.

The Liberty models rest on the scaled extraction for the slow and fast
corners, and their clock latencies are those of the routed tree, so the
chip's tree must balance to the latency that the model gives at each
corner.

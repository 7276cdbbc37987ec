.. ==========================================================================
.. interface.rst
.. Ports, registers and resets of the demosaic block
.. ==========================================================================

=============================================
Guillemot-DMS RGBW Demosaic: Interface
=============================================

1 Clocks
========

The block has two clocks. ``axil_clk`` is ``clk`` divided by two in the SoC
clock controller, and each of its rising edges is aligned with every second
rising edge of ``clk`` at the block boundary. The two domains are one
synchronous domain, and no synchronizer lies between them. In scan shift both
clock ports are driven at 25 MHz in phase.

=============  ==========  =====================================================
Port           Period      Use
=============  ==========  =====================================================
``clk``        8.47 ns     Pixel ports, data path, line buffers, shadow, status
``axil_clk``   16.94 ns    AXI4-Lite slave and register file
=============  ==========  =====================================================

2 Ports
=======

2.1 Pixel input
---------------

The pixel input is AXI4-Stream without ``tready``. A beat is taken at a rising
edge of ``clk`` where ``s_axis_tvalid`` is high. The rules for lines and frames
are in the specification, section 5.1.

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``s_axis_tvalid``      in     1       Beat valid
``s_axis_tdata``       in     16      Sample in bits 11:0; bits 15:12 are ignored
``s_axis_tuser``       in     1       Start of frame, on the first pixel
``s_axis_tlast``       in     1       End of line, on the last pixel
=====================  =====  ======  ============================================

The input must leave at least 32 cycles of ``clk`` between the last pixel of a
line and the first of the next, and at least ``4L + 64`` cycles between the
last pixel of a frame and the next start of frame, where ``L`` is the period of
the frame's last two lines. Idle cycles inside a line are allowed.

2.2 Pixel output
----------------

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``m_axis_tvalid``      out    1       Beat valid
``m_axis_tdata``       out    48      R 11:0, G 23:12, B 35:24, W 47:36
``m_axis_tuser``       out    1       First pixel of a frame
``m_axis_tlast``       out    1       Last pixel of a line
``m_axis_tready``      in     1       Consumer ready
=====================  =====  ======  ============================================

The block does not wait for ``m_axis_tready``. A beat presented while it is low
is lost and sets ``STATUS.DROP``. Each output signal comes straight from a
flip-flop.

2.3 Register access
-------------------

AXI4-Lite, 32-bit data and an 8-bit byte address, in the ``axil_clk`` domain.
The slave takes one read and one write at a time, and a write needs both its
address and its data before it completes. ``AWPROT`` and ``ARPROT`` are not
ports.

When idle and out of reset the slave holds ``AWREADY``, ``WREADY`` and
``ARREADY`` high, so a request completes its handshake at the first
``axil_clk`` edge at which it is valid. A write completes at the edge where
both its address and its data have been taken, and takes effect at that edge.
``BVALID`` rises after that edge, and ``RVALID`` with ``RDATA`` after the
edge of the read address handshake. Each channel's ready stays low from its
handshake through the edge at which the response is taken.

================================================  =====  ======
Port                                              Dir    Width
================================================  =====  ======
``s_axil_awvalid``, ``s_axil_arvalid``            in     1
``s_axil_awready``, ``s_axil_arready``            out    1
``s_axil_awaddr``, ``s_axil_araddr``              in     8
``s_axil_wvalid``, ``s_axil_bready``              in     1
``s_axil_rready``                                 in     1
``s_axil_wready``, ``s_axil_bvalid``              out    1
``s_axil_rvalid``                                 out    1
``s_axil_wdata``                                  in     32
``s_axil_wstrb``                                  in     4
``s_axil_bresp``, ``s_axil_rresp``                out    2
``s_axil_rdata``                                  out    32
================================================  =====  ======

2.4 Clocks, resets and scan
---------------------------

=====================  =====  ======  ============================================
Port                   Dir    Width   Function
=====================  =====  ======  ============================================
``clk``                in     1       Core clock
``axil_clk``           in     1       Register clock, ``clk`` divided by two
``rst_n``              in     1       Core reset, active low
``axil_rst_n``         in     1       Register reset, active low
``scan_mode``          in     1       Test mode: bypasses reset synchronizers
``scan_en``            in     1       Scan shift enable; opens the clock gates
``scan_in``            in     8       Scan chain inputs
``scan_out``           out    8       Scan chain outputs
=====================  =====  ======  ============================================

In functional mode ``scan_mode`` and ``scan_en`` must be low.

3 Registers
===========

3.1 Map
-------

The table lists every register of the base. Reserved bits read 0 and ignore
writes. A byte of ``WDATA`` whose ``WSTRB`` bit is low leaves that byte of the
register unchanged, and the range check applies to the merged value. Only the
offsets in the table are mapped (and in ``rgbw_demosaic_hr`` those of section
3.4), so an address with bit 1 or bit 0 set, or any address not mapped,
answers SLVERR, reads 0 and changes nothing. A write to
``FRAME_COUNT`` or ``ID`` answers OKAY and changes nothing. ``CTRL.APPLY`` and
the ``STATUS`` clear bits act only with ``WSTRB[0]`` high.

=======  ====================  ======  ==========  ============  ====================
Offset   Name                  Access  Bits        Reset         Legal range
=======  ====================  ======  ==========  ============  ====================
0x00     ``CTRL``              RW      0 APPLY     0             any
0x04     ``STATUS``            RW1C    see 3.2     0             any
0x08     ``FRAME_COUNT``       RO      15:0        0             --
0x0C     ``ID``                RO      31:0        0x444D5301    --
0x10     ``LINE_WIDTH``        RW      10:0        1920          4 to 1920
0x14     ``FRAME_HEIGHT``      RW      11:0        1536          4 to 2048
0x18     ``MOSAIC_PHASE``      RW      1:0 PR,     0             any
                                       3:2 PC
0x1C     ``INFILL_THRESHOLD``  RW      14:0        64            any
0x20     ``COEF_A``            RW      11:0        1024          any
0x24     ``COEF_B``            RW      11:0        1024          any
0x28     ``COEF_C``            RW      11:0        1024          any
0x2C     ``CONFIDENCE``        RW      3:0 SHIFT,  8 and 1       any
                                       11:8 BASE
=======  ====================  ======  ==========  ============  ====================

A write of ``LINE_WIDTH`` or ``FRAME_HEIGHT`` outside its legal range answers
SLVERR and leaves the register unchanged. The range check applies to the whole
merged 32-bit word, so a write that sets a reserved bit of either register
also answers SLVERR. The registers from 0x10 to 0x2C are the shadowed set,
and in ``rgbw_demosaic_hr`` ``HIGHLIGHT`` (0x30) belongs to it as well.

3.2 Status
----------

``STATUS`` holds sticky bits, set in the ``clk`` domain and cleared by writing
1. The clear takes effect at the first rising ``clk`` edge after the write's
handshake edge. An event sampled at that edge or later leaves the bit set,
and an event sampled earlier is cleared with it. An input event
(``EARLY_SOF``, ``LINE_ERR`` or ``OVERRUN``) is sampled at the ``clk`` edge
after the one at which the port takes its pixel. Bit 8 is read-only.

=====  ===============  ======================================================
Bit    Name             Set when
=====  ===============  ======================================================
0      ``DROP``         An output beat is presented with ``m_axis_tready`` low
1      ``EARLY_SOF``    A start of frame arrives during a frame or its flush
2      ``LINE_ERR``     A line's tlast is not on column ``W - 1``
3      ``OVERRUN``      A pixel arrives during fill, drain or preload
8      ``BUSY``         (read-only) a frame or its flush is in progress, set
                        at the ``clk`` edge after the start of frame and
                        cleared at the edge that ends the last flush line's
                        preload cycle
=====  ===============  ======================================================

``FRAME_COUNT`` counts output frames whose last pixel has left, and wraps.

3.3 Apply
---------

The shadowed set takes effect only through ``CTRL.APPLY``. Writing 1 sets the
request, and APPLY reads 1 until the core shadow has loaded the whole set at a
start of frame and the request has been cleared. Writing 0 has no effect.

The start of frame is the rising edge of ``clk`` at which the tuser pixel that
starts a frame is sampled. The write of APPLY takes effect at the rising edge
of ``axil_clk`` at which its write handshake completes (the later of the
address and data handshakes). If that edge comes before the start of frame,
the frame runs on the new set. If it is the same edge or later, the frame runs
on the set it would have had without the write, and the new set loads at the
next start of frame. The load happens at the first ``clk`` edge after the
start of frame. APPLY reads 1 at every ``axil_clk`` edge after the write up to
and including the second ``axil_clk`` edge after the load, and 0 from the
third. A start of frame that comes before the core has left reset loads
nothing.

While APPLY reads 1, a write to any register of the shadowed set answers
SLVERR and leaves it unchanged, so a pending set cannot be torn by a later
update. Writing APPLY again while it reads 1 answers OKAY and changes nothing.

3.4 Highlight recovery
----------------------

The revision ``rgbw_demosaic_hr`` maps two more offsets, given in the table,
and its ``ID`` reads 0x444D5302, so that software can tell the revisions
apart. The function of the fields is given in the specification, section 8.

=======  ===============  ======  ============  ==========  ====================
Offset   Name             Access  Bits          Reset       Legal range
=======  ===============  ======  ============  ==========  ====================
0x30     ``HIGHLIGHT``    RW      11:0 KNEE,    KNEE 3584,  KNEE 0 to 4094
                                  16 ENABLE     ENABLE 0
0x34     ``CLIP_COUNT``   RO      21:0          0           --
=======  ===============  ======  ============  ==========  ====================

The base revision does not map these offsets. A read there answers SLVERR
with data 0, and a write answers SLVERR and changes nothing, as at every
unmapped address (section 3.1).

``HIGHLIGHT`` is part of the shadowed set and takes effect through APPLY
(section 3.3). While APPLY reads 1 a write to it answers SLVERR and leaves it
unchanged. A write whose merged word sets a reserved bit or gives KNEE 4095
answers SLVERR and leaves the register unchanged, so the check covers the
whole merged 32-bit word as for ``LINE_WIDTH``. A register reset returns it to
KNEE 3584 and ENABLE 0, and the core keeps running on its shadow until the
next load.

``CLIP_COUNT`` holds the number of clipped pixels of the last complete output
frame. The count of a frame never exceeds 1920 x 2048 = 3,932,160, so 22 bits
hold it without saturation.

``CLIP_COUNT`` is loaded at the rising ``clk`` edge at which ``FRAME_COUNT``
counts the frame. That is the first ``clk`` edge after the edge that presents
the frame's last beat (``m_axis_tvalid`` and ``m_axis_tlast`` high for column
``W - 1`` of row ``H - 1``), so it is the edge at which the consumer samples
that beat, whether or not ``m_axis_tready`` is high. The value loaded includes
the last beat, and the running count of the next frame starts from zero at
the same edge. A read whose address handshake completes at that edge returns
the previous value of both registers, and a read at a later edge the new one.

``CLIP_COUNT`` is a core-side register and answers every access exactly as
``FRAME_COUNT`` does (sections 3.1 and 4.1), during a core reset included. A
core reset clears it together with the running count. A register reset alone
leaves both unchanged, and the slave serves the value again once it has left
reset.

4 Resets
========

Each reset is asserted asynchronously, at any time, and released through a
two-flop synchronizer in its own domain. Registers that the other domain reads
(register file, shadow, status, frame count, apply handshake) take a second,
fully synchronous copy of their domain's reset from a flip-flop without
asynchronous clear that samples the synchronizer's output, so that they
change only at clock edges. It asserts at the first edge that samples the
reset low and releases one edge after the synchronizer, and no port accepts
a transfer before it has released.

===============  =========================  ==================================
Reset            Minimum length             Accepts again from
===============  =========================  ==================================
``rst_n``        4 cycles of ``clk``        the fourth rising ``clk`` edge that
                                            samples ``rst_n`` high
``axil_rst_n``   4 cycles of ``axil_clk``   the fourth rising ``axil_clk`` edge
                                            that samples ``axil_rst_n`` high
===============  =========================  ==================================

At the minimum length the synchronous copy is asserted for six edges. Both
resets may be asserted together, in any order and overlap.

4.1 Core reset alone
--------------------

``rst_n`` low clears the whole ``clk`` domain. ``m_axis_tvalid`` falls at once.
The pixel input discards every beat until the core has left reset, and then
waits for a start of frame; the frame in progress is lost, and its output
stops wherever it was. ``STATUS`` and ``FRAME_COUNT`` clear, as do
``CLIP_COUNT`` and its running count in ``rgbw_demosaic_hr``, and the shadow
loads the register file at the first start of frame after the reset, whether
or not apply is pending. The register file keeps its contents, and a pending
apply stays pending. A core reset between a load that served APPLY and the
first edge at which APPLY reads 0 can leave APPLY reading 1 until the first
load after the reset, which clears it.

The core counts as in reset for a request whose address handshake completes at
a rising edge from the ``clk`` edge after the first that samples ``rst_n``
low, through the third ``clk`` edge that samples it high. The
core-side registers are ``CTRL``, ``STATUS``, ``FRAME_COUNT`` and, in
``rgbw_demosaic_hr``, ``CLIP_COUNT``. A read of any of them in that interval
answers SLVERR with data 0. ``STATUS``, ``FRAME_COUNT`` and ``CLIP_COUNT``
clear at the first edge of the interval, and a read that completes before it
returns their old values. A write to ``CTRL`` or ``STATUS`` answers SLVERR
and changes nothing. A write to ``FRAME_COUNT`` or ``CLIP_COUNT`` answers
OKAY and changes nothing, as it does outside a core reset. The other
registers are served as usual.

4.2 Register reset alone
------------------------

``axil_rst_n`` low returns the register file to its reset values and clears a
pending apply. The AXI4-Lite slave drops any transfer in progress and holds
its ready and valid outputs low until it has left reset. The core keeps
running on its shadow, and its status is kept. A shadow load that meets the
reset takes the register values present just before the loading edge, so the
frame runs on either the whole old set or the whole reset set.

5 Concurrent Requests
=====================

The table gives the outcome wherever two requests meet on one register or
resource.

==================================================  ==========================================
Requests                                            Outcome
==================================================  ==========================================
APPLY write and the start of frame at one edge      Frame runs on the old set; the new set
                                                    loads at the next start of frame (3.3)
Write of a shadowed register while APPLY reads 1    SLVERR, no change
Write 1 to a STATUS bit and a new event at the      The bit stays set (3.2)
``clk`` edge where the clear takes effect
Read and write of one register completing at one    The read returns the value before the
``axil_clk`` edge                                   write
Read of STATUS and a new event in one cycle         Either value; the event is never lost
Read of CLIP_COUNT at the edge where it is updated  The previous frame's count (3.4)
Read of a core-side register in core reset          SLVERR with data 0 (4.1)
Write of CTRL or STATUS in core reset               SLVERR, no change (4.1)
Write of FRAME_COUNT or CLIP_COUNT in core reset    OKAY, no change (4.1)
Write of a shadowed register at the edge of the     Frame runs on the set before the write,
first load after a core reset                       ``HIGHLIGHT`` included (4.1)
Register reset and a shadow load at one edge        Whole old set or whole reset set (4.2)
Pixel during drain, fill, preload or flush          Discarded, OVERRUN or EARLY_SOF (spec 5.1)
==================================================  ==========================================

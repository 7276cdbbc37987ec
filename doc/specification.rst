.. ==========================================================================
.. specification.rst
.. RGBW demosaic block specification
.. ==========================================================================

==========================================
Guillemot-DMS RGBW Demosaic: Specification
==========================================

1 Design
========

``rgbw_demosaic`` turns a 12-bit raw stream from a 4x4 RGBW colour filter
array into full R, G, B and W for every pixel, at one pixel per clock of
``clk`` (118 MHz). It serves one camera of an automotive ISP and sits between
the depacker (west) and the tone-mapping block (east). The block is built flat
as one hardened level in IHP SG13G2, with ten single-port SRAMs
``RM_IHPSG13_1P_512x64_c2_bm_bist`` as line buffers. A later revision,
``rgbw_demosaic_hr``, adds highlight recovery in the same outline and pins.

The ports, registers, resets and the outcome of colliding requests are given
in the interface description. This document gives the function, bit-exact, and
the implementation plan. The reference model ``model/rgbw_model.py`` follows
sections 2 to 6 to the bit.

The window width in columns is the parameter ``WINDOW_COLS`` (5 to 7, 5 as
built). Every window has five rows. The window reaches ``WL = (WINDOW_COLS-1)/2``
columns west and ``WR = WINDOW_COLS/2`` columns east of its centre (integer
division), so at 6 the extra column lies east of the centre.

2 Mosaic
========

2.1 Layout
----------

A pixel at row ``r`` and column ``c`` (both from 0 at the top left of the
frame) has the colour ``LAYOUT[(r + PR) mod 4][(c + PC) mod 4]``, where ``PR``
and ``PC`` are the row and column fields of the ``MOSAIC_PHASE`` register.
The table gives ``LAYOUT``.

=========  =====  =====  =====  =====
Row         c=0    c=1    c=2    c=3
=========  =====  =====  =====  =====
0           G      W      R      W
1           W      G      W      R
2           B      W      G      W
3           W      B      W      G
=========  =====  =====  =====  =====

White lies on a checkerboard, so a site is W exactly when
``r + c + PR + PC`` is odd. Sites that are not W are called colour sites.

2.2 Borders
-----------

A window site at offset ``(dr, dc)`` from the centre ``(r, c)`` reads the
pixel at ``(m(r + dr, H), m(c + dc, W))``, where ``W`` and ``H`` are the line
width and frame height, and ``m`` mirrors about the first and last index:

::

   m(i, N) = -i              if i < 0
           = 2(N-1) - i      if i > N-1
           = i               otherwise

``W`` is at least 4 and ``H`` at least 4, and offsets stay within 3 columns and
2 rows, so one reflection is always enough. Every site takes its colour from
the coordinates of the pixel actually read, never from its place in the
window. Mirroring keeps the parity of a coordinate, so a mirrored site is W
exactly when the unmirrored one would be. The colour sites can change,
because the mosaic has a period of four. A mirrored corner window can then
hold no site of one colour (section 3.2 gives the rule for that case).

3 Data Path
===========

All values are unsigned integers unless marked signed. ``x(r, c)`` is the
12-bit raw sample (bits 11:0 of ``s_axis_tdata``). ``>>`` is a shift right that
rounds toward minus infinity, and ``clamp(v, lo, hi)`` limits ``v`` to the
range. ``lead(v)`` is the index of the highest set bit of ``v > 0``.

3.1 White infill
----------------

The infill gives ``Wf(r, c)``, a 12-bit W value for every pixel, from a window
of five rows around the pixel. At a W site ``Wf = x(r, c)``. At a colour site
the four direct neighbours are W sites. With mirrored coordinates
(section 2.2) and ``x[dr][dc] = x(m(r+dr), m(c+dc))``:

::

   Wl = x[0][-1]     Wr = x[0][+1]     Wu = x[-1][0]     Wd = x[+1][0]

   gh = 2|Wl - Wr| + |x[-1][-2] - x[-1][0]| + |x[-1][0] - x[-1][+2]|
                   + |x[+1][-2] - x[+1][0]| + |x[+1][0] - x[+1][+2]|
   gv = 2|Wu - Wd| + |x[-2][-1] - x[0][-1]| + |x[0][-1] - x[+2][-1]|
                   + |x[-2][+1] - x[0][+1]| + |x[0][+1] - x[+2][+1]|

   if   gh + T < gv:   Wf = (Wl + Wr + 1) >> 1
   elif gv + T < gh:   Wf = (Wu + Wd + 1) >> 1
   else:               Wf = (Wl + Wr + Wu + Wd + 2) >> 2

``T`` is ``INFILL_THRESHOLD``. Every sample in the gradients is a W site.
``gh`` and ``gv`` are at most 24,570 and fit 15 bits.

3.2 Ratio units
---------------

The ratio units work on a window of five rows and ``WINDOW_COLS`` columns
centred on ``(r, c)``, holding raw samples ``x`` and infilled ``Wf``, both
mirrored. For each colour ``K`` of R, G and B, the window sites of colour
``K`` (by their mirrored coordinates) give:

::

   S  = sum of x  over the K sites          (16 bits)
   SW = sum of Wf over the same sites       (16 bits)
   n  = number of K sites                   (0 to 11)
   Wc = Wf(r, c)

The ratio is ``S / SW`` in 12-bit Q1.11, from a 12-bit reciprocal:

::

   if SW == 0:
       ratio = 683                              (1/3, fixed)
   else:
       e     = lead(SW)                         (0 to 15)
       mant  = floor(SW * 2^(11-e))             (2048 to 4095)
       s     = min(8191, floor(S * 2^(11-e)))   (0 to 8191)
       recip = floor((2^23 - 1) / mant)         (2048 to 4095)
       ratio = min(4095, (s * recip) >> 12)     (0 to 4095)

   est = min(4095, (Wc * ratio + 1024) >> 11)

A shift by a negative power of two is a shift right that drops the low bits.
``SW`` is zero when the window holds no ``K`` site, or when the W values there
are all zero (a black area). The fixed ratio then gives an estimate that the
solver replaces, because the channel's correction weight is the largest.

The correction weight ``u`` (0 to 15) is the inverse of the channel's
confidence. It grows with the W gradient across the channel's sites, measured
as the distance between the W sum there and ``n`` times the centre W:

::

   d = |SW - n * Wc|                        (17 bits)
   u = 0                                    if the centre is a K site
     = 15                                   elif SW == 0
     = min(15, UB + (d >> SH))              otherwise

``SH`` and ``UB`` are the ``SHIFT`` and ``BASE`` fields of ``CONFIDENCE``. At a
colour site the native channel keeps the raw sample: ``est = x(r, c)`` and
``u = 0``.

3.3 Solver
----------

The solver projects the estimate ``(R, G, B) = (est_R, est_G, est_B)`` onto the
plane ``Wc = a R + b G + c B`` along the direction of the correction weights,
so a channel of low confidence takes the larger share of the correction. The
coefficients ``a``, ``b`` and ``c`` are the 12-bit Q2.10 values of ``COEF_A``,
``COEF_B`` and ``COEF_C``.

::

   P  = a*R + b*G + c*B                                    (26 bits)
   e  = clamp(Wc - ((P + 512) >> 10), -4096, 4095)          (signed 13 bits)
   D  = u_R*a + u_G*b + u_B*c                              (18 bits)

   if D == 0:
       delta_K = 0
   else:
       eD      = lead(D)                                   (0 to 17)
       mantD   = floor(D * 2^(11-eD))
       recipD  = floor((2^23 - 1) / mantD)
       gain_K  = u_K * recipD                               (16 bits)
       delta_K = clamp((gain_K * e + 2^(1+eD)) >> (2+eD), -8192, 8191)

   K_out = clamp(est_K + delta_K, 0, 4095)      for K in R, G, B
   W_out = Wc

``delta`` approximates ``1024 u_K e / D``, so ``a dR + b dG + c dB`` is close
to ``1024 e``. ``D`` and the gains depend only on the
weights and coefficients, so they are computed beside the ratio units and add
no latency. A native channel has ``u = 0`` and keeps its sample.

3.4 Output word
---------------

``m_axis_tdata`` carries R in bits 11:0, G in 23:12, B in 35:24 and W in
47:36.

4 Streaming
===========

4.1 Strobes
-----------

The pipeline advances on strobes, never on bare clock cycles. A strobe is a
cycle in which an input pixel is taken, or one of the fill, drain or flush
cycles that the block makes itself. The strobe of an input pixel is the ``clk``
cycle after the edge at which the port samples it, and the cycle counts of
sections 4 and 5 start there. Every pipeline register, window, packer,
address counter and column counter moves only on a strobe, so idle cycles
inside a line (``s_axis_tvalid`` low) change nothing. The strobes of one line
are numbered from 0, and strobe ``s`` carries column ``s`` of the line.

After the last column of a line the block makes ``D`` drain strobes, which
push the last columns through every window and pipeline stage, and then one
preload cycle, in which the raw line buffers take word 0 of the line that
they hold into their unpack registers. The drain and preload cycles carry no input data. ``D`` is the
number of strobes that the last column needs to reach the output register
(section 4.4): 29 at ``WINDOW_COLS = 5``, 31 at 7. The input must therefore leave at
least 32 cycles of horizontal blanking.

4.2 Line buffers
----------------

Ten buffers each hold one line in one 512 x 64 SRAM. Five 12-bit pixels fill
bits 59:0 of a word (column ``5k + i`` in bits ``12i+11:12i``), and a 1920-pixel
line takes 384 words. Bits 63:60 are written as zero.

The six raw buffers B1 to B6 form a cascade. B1 stores the live input row,
and each following buffer stores the row that leaves the one before it, so
during input line ``n`` buffer Bj delivers row ``n - j``. The four W buffers W1
to W4 form a second cascade that stores the infill output.

Each buffer counts its own columns. In every group of five strobes it makes
one read and one write, in fixed and different strobes:

===========================  =================================================
Access                       Strobe (own column)
===========================  =================================================
Read of word ``k + 1``       column ``5k + 2``
Write of word ``k``          column ``5k + 5`` (the first of the next group)
Read of word 0, raw buffers  the last drain strobe before the line
Read of word 0, W buffers    own column -3
===========================  =================================================

A word is always read before the same word is written. A partial last group
is completed by the drain strobes and written during horizontal blanking.
Drain strobes read and write words beyond the line, which hold no pixel that
is used. The SRAM read data holds until the next read, so the unpack register
can take it at any later strobe of the group.

4.3 Windows
-----------

Three windows of five rows by ``WINDOW_COLS`` columns are built from shift
registers that advance on strobes.

==================  ======================================  =================
Window              Rows (top to bottom)                    Centre
==================  ======================================  =================
Infill (raw)        B4, B3, B2, B1, live input              row n-2
Ratio raw           B6, B5, B4, B3, B2, delayed             row n-4
Ratio W             W4, W3, W2, W1, live infill output      row n-4
==================  ======================================  =================

The ratio windows lag the infill window by two lines and by the infill
window's entry register, ``WR`` and the infill latency in columns (7 at
``WINDOW_COLS = 5``). The raw rows for the ratio window are delayed in
flip-flops by that many strobes, because each raw buffer allows only one read
in five strobes. Row mirroring selects among the five rows as a column enters
a window. The window's registers hold exactly the mirrored window of the
current centre. At each strobe every window column loads either the column to
its east, the window column that holds its mirrored pixel, or the entering
column, so the window outputs come straight from flip-flops. Outside the line
(line start and drain) the window shifts plainly, which keeps the first real
columns for centre 0.

4.4 Latency
-----------

The table gives the stages from the input pins to the output pins in cycles
of an unbroken line at ``WINDOW_COLS = 5``. ``WINDOW_COLS = 7`` adds one column
to each window offset.

==========================================  =======
Stage                                        Cycles
==========================================  =======
Input register                               1
Infill window entry register                 1
Infill window column offset (WR)             2
White infill                                 4
Ratio window entry register                  1
Ratio window column offset (WR)              2
Ratio units                                  12
Solver after the ratio units                 7
Output register                              1
Total                                        31
==========================================  =======

The input register samples every cycle and the output register is loaded by
the last strobe, so the drain needs ``D = 29`` strobes, two fewer than the
total, and the last beat of a line leaves in the preload cycle. The output
pixel for row ``r`` leaves during input line ``r + 4`` (or flush line, section
5.2), so the latency from an input pixel to its output is four line periods
plus 31 cycles on an unbroken line. The last four rows of a frame keep that
latency up to a line period of 65,535 cycles and leave earlier above it. The
bound is four line periods plus 40
cycles, which leaves 9 cycles of reserve (7 at 7 columns).

``WINDOW_COLS`` must be odd. At 6 the window holds three columns east of its
centre and two west, so the east mirror at the last column would need a
column that the window does not hold.

5 Frames
========

5.1 Input lines
---------------

The input side has three states: waiting for a start of frame, active, and
flush. A configuration load happens only at a start of frame.

==============================  ================================================
Event                           Outcome
==============================  ================================================
Pixel while waiting, tuser 0    Discarded
Pixel while waiting, tuser 1    Starts the frame at row 0, column 0
Pixel in a line                 Taken as the next column
Column ``W - 1`` with tlast     Line ends normally
Column ``W - 1``, tlast 0       Line ends by count; later pixels up to and
                                including the next with tlast are discarded;
                                ``LINE_ERR`` is set
tlast before column ``W - 1``   Line ends early; the missing columns are filled
                                with zero by fill strobes in the next cycles;
                                ``LINE_ERR`` is set
Pixel during fill, drain or     Discarded; ``OVERRUN`` is set
preload
tuser during an active frame    Taken as an ordinary pixel; ``EARLY_SOF`` is set
Pixel during flush              Discarded; ``OVERRUN`` is not set; with tuser
                                ``EARLY_SOF``
==============================  ================================================

A discarded pixel with tlast does not end a line, unless it closes the
discard of a line that ended by count. That discard ends with the flush at
the latest. After row ``H - 1`` has ended and
drained, the flush starts. The output frame therefore always has ``H`` lines
of ``W`` pixels, whatever the input did. A frame that follows a line error
is correct again from its start.

5.2 Flush
---------

After the last input line the block makes four flush lines by itself. Each
flush line is ``W + D`` strobes in consecutive cycles and one preload cycle.
Flush line ``i`` (1 to 4) starts at the later of two cycles: ``i`` times
``Lf`` cycles after the first pixel of row ``H - 1``, and the cycle after the
preload that ends the line before. Here ``Lf = max(L, W + D + 2)`` and ``L`` is the
measured period, in cycles, from the first pixel of row ``H - 2`` to the first
pixel of row ``H - 1``. ``L`` is measured up to 65,535 cycles, and a longer
period counts as 65,535. The block waits for a start of frame again in the
cycle after the last flush line's preload.

The next start of frame must come at least ``4L + 64`` cycles after the last
pixel of a frame. On an unbroken last line that is later than the end of the
flush (``4L + D + 2`` cycles), whatever the line width of the next frame.
At 1920 x 1536 and 32 cycles of horizontal blanking (``L = 1952``), a frame
with the minimum vertical blanking takes ``1539 L + W + 63`` cycles, or 39.2
frames per second.

5.3 Output lines
----------------

Output line ``r`` leaves during input or flush line ``r + 4``. Its pixels leave
one per strobe, so an idle input cycle inside a line is also an idle output
cycle. ``m_axis_tuser`` marks the first pixel of the frame and
``m_axis_tlast`` the last pixel of each line. The consumer must hold
``m_axis_tready`` high while a line leaves. An output pixel with
``m_axis_tready`` low is lost, and sets ``DROP``.

6 Configuration
===============

The data path runs on a core copy (the shadow) of the configuration
registers. The shadow loads the whole set at a start of frame if apply is
pending, so a frame never runs on half of an update. After a core reset the
shadow loads at the first start of frame whether or not apply is pending. The
interface description gives the timing of apply against the start of frame.

7 Implementation
================

7.1 Units
---------

The table lists the RTL modules. Each is in a file of its name.

==================  ==========  ==============================================
Module              Instances   Function
==================  ==========  ==============================================
``rgbw_demosaic``   1           Top level
``pixel_input``     1           Input register, frame and line checks, fill
``frame_control``   1           Strobes, drain, flush, row and column phase,
                                border selects, colour masks
``line_buffer``     10          Pack, unpack, address counter, access schedule
``sram_512x64``     10          Wrapper of the kit SRAM, BIST tied off,
                                ``A_DLY`` tied high
``window``          3           Five rows by ``WINDOW_COLS`` columns, mirrors
``white_infill``    1           Gradients and W estimate
``ratio_unit``      3           Sums, reciprocal, two multiplies, weight
``reciprocal``      4           Pipelined ``floor((2^23-1)/mant)``
``solver``          1           Weights, projection and clamp
``pixel_output``    1           Output register, tready monitor
``axil_regs``       1           AXI4-Lite slave and register file
``config_shadow``   1           Core copy of the registers, apply handshake
``clock_gate``      many        Wrapper of ``sg13g2_slgcp_1``
``reset_sync``      2           Wrapper of a reset synchronizer
==================  ==========  ==============================================

7.2 Clock gating and scan
-------------------------

Every register group that moves on a strobe is clocked through a
``clock_gate`` whose enable is the strobe. The gate's test enable is
``scan_en``, so the gates are transparent while scan shifts. Every flip-flop
becomes a scan flip-flop in one of eight chains, stitched after placement.
The ``scan_out`` ports are driven low in the RTL and rewired by the stitch.
Sign-off times ``scan_en`` from its port in shift mode at 25 MHz, and the
revision's layout builds it as a placed buffer tree of bounded depth
(integration notes, section 5).

8 Highlight Recovery
====================

The revision ``rgbw_demosaic_hr`` adds highlight recovery to the base block.
Above a programmable knee below the W clip level, each reconstructed channel
is blended toward a plain average of the same-colour sites in the window,
with a weight that rises linearly from 0 at the knee to 1 at clip. The
solver's correction is skipped for those pixels, and a per-frame counter
reports the clipped pixels. The revision has the ports, SRAMs, outline and
pins of the base, and both revisions are delivered, so the base remains the
fallback. With ``HIGHLIGHT.ENABLE`` at 0 every output word of the revision
equals the base's.

The registers of the revision are given in the interface description,
section 3.4. In this section ``KNEE`` and ``ENABLE`` are the shadow copies of
the ``HIGHLIGHT`` fields. They load one ``clk`` cycle after the rest of the set
(section 6), from the register value held at the load, so that the load's
select keeps the fan-out of the base. No pixel is in the pipeline at a load,
so the cycle is never seen at the output.

8.1 Knee and clip
-----------------

The clip level is fixed at 4095, the full scale of the 12-bit W. ``KNEE`` is
programmable from 0 to 4094, so the ramp from the knee to clip is always at
least one code long. The pixel's own ``Wc`` (section 3.2) is compared with
both, whether it is a sampled or an infilled W.

8.2 Blend weight
----------------

The weight ``w`` is an unsigned Q0.8 value from 0 to 256. A slope is derived
once per frame from ``KNEE``, normalized in the same way as the ratio
reciprocal:

::

   delta = 4095 - KNEE                          (1 to 4095)
   e     = lead(delta)                          (0 to 11)
   mant  = delta * 2^(11-e)                     (2048 to 4095)
   slope = floor((2^20 + mant - 1) / mant)      (257 to 512)

Each pixel then takes:

::

   d = Wc - KNEE      if Wc > KNEE
     = 0              otherwise

   w = min(256, (d * 2^(11-e) * slope + 4095) >> 12)

``d * 2^(11-e)`` is at most ``mant`` and fits 12 bits, and the product with
its rounding term fits 22 bits. The slope is ``2^20 / mant`` rounded up, and the sum rounds the
product up, so ``w`` exceeds the exact ``256 d / delta`` by less than 2 and
never falls below it. This gives the following values:

* ``w = 0`` at ``Wc <= KNEE``, and ``w >= 1`` at every ``Wc > KNEE``.
* ``w = 256`` at ``Wc = 4095``, through the limit of the ``min``.
* At ``Wc = 4094``, ``w = 256`` whenever ``delta`` exceeds 256.

The table gives the weight at a few knees.

======  =====  ====  =====  ===========  ===========  ========  ========
KNEE    delta  e     slope  w(KNEE + 1)  w(midpoint)  w(4094)   w(4095)
======  =====  ====  =====  ===========  ===========  ========  ========
0       4095   11    257    1            129 at 2047  256       256
2047    2048   11    512    1            128 at 3071  256       256
3584    511    8     257    1            128 at 3839  256       256
4031    64     6     512    4            128 at 4063  252       256
4094    1      0     512    256          --           0         256
======  =====  ====  =====  ===========  ===========  ========  ========

The slope is computed by a serial divider in the ``clk`` domain, so no
divider lies on the pixel path. It starts when ``KNEE`` loads, after every
shadow load, the forced load after a core reset included. One cycle forms
``e`` and ``mant``, and ten cycles give the ten quotient bits, so the slope
is ready 11 cycles after ``KNEE`` loads and 12 after the rest of the set. The first pixel of a frame reaches the weight at least four line
periods after its start of frame, which is at least 136 cycles at the
smallest frame (four strobes, 29 drain strobes and one preload a line). The
previous frame's flush has ended before a start of frame is accepted, so no
pixel in the pipeline sees the slope change.

8.3 Same-colour average
-----------------------

The average of colour ``K`` is taken from ``S`` and ``n`` of section 3.2,
the sum and count of the raw samples at the ``K`` sites of the window. The division uses a reciprocal table with 13-bit entries:

::

   F[n]  = 12 + ceil(log2 n)
   M[n]  = floor((2^F[n] + floor(n/2)) / n)
   avg_K = (S * M[n] + 2^(F[n]-1)) >> F[n]            (0 to 4095)

After the border rule of section 8.4 the average sees ``n`` from 1 to 7 at
``WINDOW_COLS = 5`` and from 1 to 11 at 7. The table lists the entries up to
11, so that it serves both widths. Any structure that gives the same
``avg_K`` may be used, for example constant multiplies selected by ``n``.

=====  =======  ========
n      F[n]     M[n]
=====  =======  ========
1      12       4096
2      13       4096
3      14       5461
4      14       4096
5      15       6554
6      15       5461
7      15       4681
8      15       4096
9      16       7282
10     16       6554
11     16       5958
=====  =======  ========

For n of 1, 2, 4 and 8, and whenever n divides ``S``, ``avg_K`` equals
``S / n`` rounded half up, ``floor((2S + n) / (2n))``. For the other counts it
may differ from that value by one, below it for n of 3, 6 and 7 and above it
for n of 5, 9, 10 and 11. For example ``S = 3`` at n = 6 gives 0, and
``S = 8192`` at n = 5 gives 1639. A flat area always averages to its own
value, 4095 included, and ``avg_K`` never exceeds 4095.

A count of zero cannot occur once the border rule of section 8.4 applies, so
the table has no entry for it. A model should treat ``n = 0`` as an error.
The hardware still forms an average at every strobe. The averages of the
windows centred at columns 0 and ``W - 1`` are never used, so the table's
output for their counts, 0 included, does not matter.

8.4 First and last columns
--------------------------

A mirrored window at column 0 or ``W - 1`` holds only three distinct columns,
and at a corner also only three distinct rows, so a corner window can lack
every site of one colour (section 2.2). For the average only, the first and
last columns therefore take ``S`` and ``n`` from a neighbouring window:

=======================  ==============================================
Output column            ``S`` and ``n`` for ``avg_K`` from the window
=======================  ==============================================
0                        centred at ``(r, 1)``
``W - 1``                centred at ``(r, W - 2)``
any other                centred at ``(r, c)``
=======================  ==============================================

The neighbouring window is mirrored about its own centre as in section 2.2.
It covers four adjacent columns and at least three adjacent rows. Every four
adjacent columns of a row hold both colour sites of that row, G lies in every
layout row, R in rows 0 and 1 and B in rows 2 and 3, so the window holds at
least one site of each colour.

The rule changes nothing else. The pixel keeps its own ``Wc``, weight ``w``,
estimates ``est_K``, correction weights and solver inputs, so the ratio path
is the base's. At a corner whose own window holds no site of a colour, that
colour's estimate is the fixed ratio's (section 3.2), which the base leaves
to the solver. A highlight pixel skips the solver, so there the colour takes
the neighbouring window's average outright (section 8.5). At
``WINDOW_COLS = 7`` the own window always holds a site of each colour.

8.5 Blend and output
--------------------

A pixel is a highlight pixel when ``ENABLE`` is 1 and ``Wc > KNEE``, that is
when ``ENABLE`` is 1 and ``w > 0``. A highlight pixel skips the solver's
correction for all three channels and leaves with:

::

   w_K   = 256                                           if the own window holds no K site
         = w                                             otherwise
   K_out = x(r, c)                                       if the centre is a K site
         = est_K + (((avg_K - est_K) * w_K + 128) >> 8)  otherwise
   W_out = Wc

``est_K`` is the estimate of section 3.2 before the solver, and the own
window is the pixel's ratio window of section 3.2, before the border rule.
Where that window holds no ``K`` site, ``est_K`` comes from the fixed ratio
and carries no colour, so the channel takes ``avg_K`` outright. The
difference is signed 13 bits, the product signed 21 bits and the shifted
term signed 13 bits. The result always lies between ``est_K`` and
``avg_K``, so it needs no clamp, and at ``w_K = 256`` it is ``avg_K``
exactly. The native channel keeps its raw sample as in the base.

The blended value takes the place of ``est_K + delta_K`` and its clamp on
every path to ``K_out``, whatever the value of ``D`` in section 3.3,
``D = 0`` included. ``K_out`` of a highlight pixel therefore equals the value
above exactly.

Every other pixel leaves as in section 3.3.

8.6 Clipped-pixel count
-----------------------

An output pixel is clipped when its ``W_out`` is 4095. The count covers every
output beat that is presented, whether or not ``ENABLE`` is set and whether or
not ``m_axis_tready`` takes it. The count is captured into ``CLIP_COUNT`` at
the ``clk`` edge at which ``FRAME_COUNT`` counts the frame, with the frame's
last beat included, and restarts from zero at the same edge. ``CLIP_COUNT``
therefore holds the count of the last complete output frame. The interface
description, section 3.4, gives the width, the capture edge and the reset
behaviour.

8.7 Units
---------

The revision is built from the base sources. The table lists the units that
are added or changed. Units shared with the base take a parameter
``HIGHLIGHT_RECOVERY``, 0 in the base, and the base must still elaborate to
its frozen netlist, which is checked by equivalence.

=====================  ==========  ============================================
Module                 Instances   Change
=====================  ==========  ============================================
``rgbw_demosaic_hr``   1           New top level, same ports as the base
``slope_divider``      1           New, serial divider for the slope
``channel_average``    3           New, table, ``S * M[n]``, average delay
                                   line with the taps of section 8.4
``highlight_blend``    1           New, weight, highlight flag, three blends
``ratio_unit``         3           Gives ``S`` to the average
``solver``             1           Gives delayed ``Wc`` and ``est_K``, takes
                                   the blended values into its last stages
``frame_control``      1           Counts ``n`` from the colour masks, column
                                   flags, centre colour and own-window flags
                                   in the tag pipe
``pixel_output``       1           Clip counter and capture
``config_shadow``      1           ``KNEE`` and ``ENABLE`` in the shadow
``axil_regs``          1           ``HIGHLIGHT``, ``CLIP_COUNT`` and ``ID``
=====================  ==========  ============================================

Every new register group that moves on a strobe is clocked through a
``clock_gate`` as in section 7.2. The slope divider and the clip counter run
on ``clk`` cycles, like the shadow and status.

8.8 Pipeline
------------

The highlight path runs beside the ratio units and the solver, and hands its
result to the solver's last stages. The table gives its steps in strobes
after the ratio window centre, on the count that the solver uses.

======  ======================================================================
Time    Step
======  ======================================================================
1       ``n`` of each channel, counted from the colour masks of the tag pipe,
        and ``M[n]`` and ``F[n]`` looked up. A flag for each channel whose
        count is 0 travels with the pixel as its own-window flag.
2       ``S`` of each channel (ratio units)
3-4     ``avg_K`` of the window at that strobe, with the multiply
        ``S * M[n]`` split over two stages
5-14    Average delay line, read at time 13 at the taps of columns
        ``c - 1``, ``c`` and ``c + 1``
11-12   Weight ``w`` and highlight flag from the solver's delayed ``Wc``
14      Difference ``avg_K - est_K``, with ``est_K`` from the solver's delay,
        forced to 0 for the native channel, and ``w_K`` selected
15      Product term ``((avg_K - est_K) * w_K + 128) >> 8`` and the blended
        value
16-19   Blended value merged into the solver's last stages in place of
        ``est_K + delta_K`` for a highlight pixel
19      Solver output
======  ======================================================================

``n`` depends only on the position, the mosaic phase and the borders, so it
is known from the tag pipe before the ratio units give ``S``. How the blended
value is merged into the solver's last stages is left to the implementation,
but the output of a highlight pixel must equal section 8.5 for every ``D``.
The averages of columns 1 and ``W - 2`` are one strobe away from those of
columns 0 and ``W - 1`` in the delay line, so the rule of section 8.4 adds
one tap and no cycle at the output.

8.9 Latency
-----------

The revision keeps every stage of section 4.4, so the drain stays at
``D = 29`` strobes and the horizontal blanking at 32 cycles. The table
compares the two revisions at ``WINDOW_COLS = 5``.

==========================================  ======  ========
Stage                                        Base    Revision
==========================================  ======  ========
Input to the ratio window centre             11      11
Ratio units                                  12      12
Solver, with the highlight path beside it    7       7
Output register                              1       1
Total                                        31      31
Bound (beyond four line periods)             40      40
Reserve                                      9       9
==========================================  ======  ========

8.10 Size
---------

The size of the revision is known only as an estimate, made from the plan
before its RTL. It takes the scan flip-flop at 63.5 um2 and the other cells
at the base netlist's mean of about 12 um2. The table gives the estimate by
part.

===========================================  ==========  ===========  ==========
Part                                         Flip-flops  Other cells  Area (um2)
===========================================  ==========  ===========  ==========
Slope divider, ``HIGHLIGHT`` and its shadow  60          250          6,800
Weight and highlight flag                    45          650          10,700
Three averages with their delay lines        530         2,900        68,500
Three blends                                 80          1,650        24,900
Tags, solver select, clip counter            75          300          8,400
Total                                        790         5,750        119,300
===========================================  ==========  ===========  ==========

The three multiplies ``S * M[n]`` of the averages and their delay lines,
which hold each average for the ten strobes until the estimate is ready, are
the largest items.

Every comparison in this section is made against the base netlist at RTL
freeze, which has 764,042 um2 of standard cells with scan flip-flops and so a
free area of 1,528,084 um2 at 50% utilization. The estimate adds 15.6%, and the
revision reads about 57.8% utilization in the base outline. With the 8 points
of repair and clock tree the mean region density would reach about 66%. The
estimate therefore exceeds the 8% of added logic that the customer allowed,
and the 54% for which the outline was planned (section 9.1).

The revision maps its registers to the flip-flop without an inverted output
(``sg13g2_dfrbpq_1``), whose scan twin ``sg13g2_sdfrbpq_1`` takes 63.5 um2
against the 68.9 um2 of the base's ``sg13g2_sdfrbp_1``. Synthesis then
takes an inverter after Q where it read the inverted output.
The table compares the synthesized revision with the base.

=====================================  ==========  ==============  ===========
Netlist                                Flip-flops  Area (um2)      Utilization
=====================================  ==========  ==============  ===========
Base at RTL freeze                     6,435       764,042         49.78%
Revision on the base's flip-flop       7,113       874,996         57.01%
Revision on the Q-only flip-flop       7,113       833,893         54.33%
=====================================  ==========  ==============  ===========

Areas are those of the synthesized netlists with scan flip-flops (runs R04,
HR23 and HR28). The revision adds 9.1% to the base, or 14.5% on the base's
flip-flop, and reads 54.33% in the base's core.

The binding target is the density budget of section 9.3, 65% in every
placement region after repair, and not the 8%. Whether the revision meets it
is settled by its layout, whose density check will report the result.

8.11 Floorplan
--------------

The revision keeps the die, core, pins, macro placement and orientation,
channels, spine, power grid and the clock trunk of the base. The average
delay lines and the blend arithmetic are narrow, so they go to the channels
with the base's narrow arithmetic and delay registers, and the spine does not
grow (Design Review, case DR-7). The added registers hang on the existing
clock taps, about 790 sinks on top of the base's 6,435. The 65% density
budget of section 9.3 applies to every placement region of the revision.

9 Floorplan
===========

9.1 Outline
-----------

Utilization is the standard-cell area of the synthesized netlist with scan
flip-flops, over the core area outside the macros and their halos. The
macros are left out so that the later revision, with about 8% more logic,
reads about 54% in the same outline. The floorplan script derives the outline
from the netlist in this order. The table gives the figures of the netlist
frozen at commit ``260d5de`` (run R04), from which the outline is fixed.

=========================================  =====================
Quantity                                   Value
=========================================  =====================
Standard-cell area with scan flip-flops    764,042 um2
Free area at 50%                           1,528,084 um2
Macro area (10 x 784.48 x 191.34 um)       1,501,024 um2
Halo area (10 um at pin edges and spine)   98,582 um2
Core area needed                           3,127,690 um2
Die (3:2, ring of 20 um outside the core)  2222.40 x 1481.76 um
Die area                                   3,293,063 um2
Core                                       2182.08 x 1436.40 um
Utilization in that core                   49.78%
=========================================  =====================

The die is set first at 3:2, and the core is inset by the ring on the site
grid, so the core itself is slightly wider than 3:2. The core that the site
grid gives is a little larger than the area needed, so utilization reads
just under 50%.

9.2 Macros, channels and spine
------------------------------

The macros stand in two columns of five, flush with the west and east core
edges. Each column holds, from the bottom, a channel, a back-to-back pair, a
channel, a back-to-back pair, a channel and one macro, so that every pin edge
faces a channel. The signal pins of the SRAM lie on its lower edge, so the
orientations from the bottom are R0, MX, R0, MX and R0.

The channel height is the core height less five macro heights and five pin
edge halos, divided by three:

::

   (1436.40 - 5 x 191.34 - 5 x 10) / 3 = 143.2 um   (at least 80 um)

The spine is the core width less two macro widths and two spine halos:

::

   2182.08 - 2 x (784.48 + 10) = 593.1 um

The west column holds B1 to B5 and the east column B6 and W1 to W4, so that
the raw cascade runs up the west side and the W cascade up the east side.

9.3 Density budget
------------------

Each placement region is held at or below 65% standard-cell density after
repair in the final revision. The base revision places at 50% overall, and
repair and the clock tree add about 8 points. The 8% of the later revision
then gives about 62% in the worst region, below the 65% budget, provided that
no region starts above the average by more than a few points. The line-buffer
logic is fenced beside each macro's pin edge, and the floorplan check reads
the density of every fence, channel and the spine after placement.

10 Clocking
===========

Both clocks enter at the southwest corner. The insertion delay is at most
3.0 ns and the skew at most 0.6 ns at the slow corner over every register and
SRAM clock pin. The ``axil_clk`` tree is small, so it is delayed to the mean
arrival of the ``clk`` tree, and the skew limit then also holds between the
two clocks.

The ports of the two clocks may be 0.10 ns apart at the boundary (integration
notes), and the 5% derates on both insertions add about 0.25 ns on every path
between the domains at 2.5 ns of insertion. The crossing paths therefore
carry 0.35 ns of setup and 0.15 ns of hold uncertainty, and their hold
padding is part of the channel density budget together with the SRAM data
inputs, which need up to 0.9 ns of hold at the slow corner.

The core tree is built in two parts. A trunk of ``sg13g2_buf_16`` cells, at
most 400 um apart, runs from the ``clk`` port along the south channel to the
foot of the spine and up the spine to the middle channel row. There it
branches up and down the spine alike, so that the top and bottom arms start
at the same delay, and out along each of the three channel rows to the
outer SRAM edges. The trunk nets are routed on Metal4 and Metal5 at double
width and spacing. A tap buffer beside each trunk junction drives the
register clock pins nearest to it through a tree of ``sg13g2_buf_4`` and
``sg13g2_buf_8`` cells with at most eight sinks a buffer, the fanout limit of
the cell library. Each clock gate hangs on the nearest junction that has
room, the gates with the widest trees first, and so does each SRAM clock
pin. Once the trees are built, the inputs of the early branches are padded
with delay cells until every register arrives within 0.15 ns of the latest
one at the slow corner, and the SRAM clock pins 0.15 ns ahead of the middle
of that window. The SRAM read path gains that time, and the SRAM data inputs
need that much less hold padding.

Before routing, the tree is timed again on a trial global route. Padding
above a branch that arrives more than 0.15 ns after the median register is
shrunk to a smaller delay cell, and a padding ``sg13g2_buf_2``, which has no
smaller cell, is removed, at most six in all. On the routed block the ECO
balances the tree once more on the extracted arrivals: it shrinks padding
above branches that arrive more than 0.15 ns after the median register and
pads branches that arrive more than 0.15 ns before it, but removes no cell.

The revision's finished layout takes one more ECO, in a session of its own.
A leaf whose clock pins read more than 135 ps of slew at the typical corner,
90% of sign-off's 150 ps, has its sinks grouped so that no two groups lie
within 100 um of each other. The group nearest the driver stays on it.
Each other group gets two copies of the driver: one beside the driver, on
the same input net, drives the long wire to the other, which stands beside
the group and drives its flip-flops over a short wire. The long wire takes
the trunk's rule of double width and spacing. The far groups gain one
buffer, about 0.1 ns at the slow corner. The same session gives each
antenna pin that fails the rule a ``sg13g2_antennanp`` inside its own
cell's fence, next to the pin.

``axil_clk`` takes a trunk of the same cells and wire that runs 40 um beside
the core trunk to the middle row and back, so its delay follows the core
trunk at both corners. Its 163 registers hang on one tap at the foot of the
spine, which is then padded to the mean arrival of the core tree.

The trunk stages take about 0.13 ns each at the slow corner (run R05, on
estimated parasitics). The farthest tap is reached about 1.4 ns after the
port, and the trees under the taps add about 1.2 ns, which gives an
insertion delay of about 2.7 ns against the 3.0 ns limit.

..
   ===========================================================================
   specification.rst : Panzhihua-MCIF functional specification
   ===========================================================================

==========================================
Panzhihua-MCIF Functional Specification
==========================================

1 Function
==========

Panzhihua-MCIF is a motion-compensated inverse filter for the panel path of a
4K120 LCD television processor. It sits between the frame-rate converter and
the panel output stage. For every luma sample it averages the picture along
the sample's motion vector over the length that the panel's hold time blurs
it, and adds the difference between the sample and that average back to the
sample, scaled by a gain. Chroma passes through unchanged. The block
processes one pixel per clock at 1.188 GHz and emits each pixel three input
line periods plus a fixed pipeline latency of at most 40 clocks after it
entered. Revision F, the 4K144 speed grade, runs the same function at
1.4256 GHz (4400 x 2250 pixels at 144 frames per second) with the same
latency of three lines plus 25 clocks. Revision G is revision F with the
clock of each line-store and vector-bank memory gated by its chip enable,
for lower power, and the same function, speed and latency.

The block is one level, top module ``mcif``. Its ports, registers and reset
behaviour are given in the interface specification. This document gives the
arithmetic, the frame timing, the vector link and the error behaviour. A
Python reference model (``model/mcif_model.py``) computes the output frames
bit-exactly from the input frames, the vectors and the register values, and
is the reference for every number in this document.

2 Parameters
============

The tap count N is the design's only size parameter. It is fixed at
synthesis, is 13 in every revision and is readable in ``INFO.TAPS``. The
table below lists the values that follow from it, with the supported range
of N and the reciprocals of the other tap counts in parentheses.

======================  ======================  ===============================
Symbol                  Value                   Meaning
======================  ======================  ===============================
N                       13 (odd, 7 to 13)       Taps, centre included
M                       (N - 1) / 2 = 6         Taps on each side of the centre
R                       round(65536 / N)        Reciprocal for the average
                        = 5041                  (7: 9362, 9: 7282, 11: 5958)
L                       see ``INFO``            Pipeline latency, at most 40
======================  ======================  ===============================

3 Video Format
==============

3.1 Samples
-----------

Video in and video out carry 10-bit YCbCr 4:2:2, one pixel per clock. Bits
[9:0] of ``vi_data`` and ``vo_data`` hold Y. Bits [19:10] hold Cb on pixels
with an even column number and Cr on pixels with an odd one. The block reads
and writes bits [19:10] as an opaque 10-bit sample and never reorders them.

3.2 Geometry
------------

A frame is ``HEIGHT`` lines of ``WIDTH`` pixels, both taken from the shadow
registers (section 9). ``WIDTH`` is a multiple of 24 from 24 to 3840.
``HEIGHT`` is a multiple of 8 from 8 to 4088. Other values are not
supported, and the output is then unspecified.

An input line is a run of exactly ``WIDTH`` consecutive clocks with
``vi_valid`` high. ``vi_eol`` is high on its last pixel only. ``vi_sof`` is
high on the first pixel of line 0 only. Between two lines of one frame,
``vi_valid`` is low for at least ``HBLANK`` clocks (section 8). Between the
last line of a frame and the next ``vi_sof`` there is the vertical blanking,
whose minimum is given in section 7.4. The line period, from the first pixel
of a line to the first pixel of the next line of the same frame, must not
exceed 32,767 clocks, because the flush lines are timed by it (section 5).

Pixel (x, y) is the pixel in column x of line y, counted from 0 at the top
left.

4 Processing
============

4.1 Window
----------

Output pixel (x, y) is computed from a window of luma samples
P[r][c] = Y(x + c, y + r), with r from -3 to 3 and c from -8 to 8. Samples
outside the frame are replaced by the nearest edge sample:

.. code-block:: text

   P[r][c] = Y( min(max(x + c, 0), WIDTH - 1),  min(max(y + r, 0), HEIGHT - 1) )

No output sample therefore depends on an input sample of another frame, or
on memory contents written before the current frame.

4.2 Block Vector
----------------

The frame is divided into blocks of 8 x 8 pixels. Block (b, B) covers columns
8b to 8b + 7 and lines 8B to 8B + 7. Every pixel of a block uses the block's
vector word, received on the vector link (section 6). A word holds three
fields:

============  ========  =============================================
Field         Bits      Meaning
============  ========  =============================================
vx            [9:0]     Horizontal motion, signed, quarter pixels
vy            [19:10]   Vertical motion, signed, quarter pixels
rel           [23:20]   Reliability, 0 (none) to 15 (full)
============  ========  =============================================

A block whose vector was not received in time uses the all-zero word, which
passes its pixels unchanged (section 4.9).

4.3 Blur Vector
---------------

All lengths below are in units of 1/16 pixel. sgn(v) is -1, 0 or +1, and
division of non-negative integers truncates. The blur vector is the motion
vector scaled by the hold duty ``DUTY`` (in units of 1/256):

.. code-block:: text

   bx = sgn(vx) * floor( |vx| * DUTY / 64 )
   by = sgn(vy) * floor( |vy| * DUTY / 64 )

The outer taps lie at half the blur vector on each side of the centre:

.. code-block:: text

   ox = sgn(bx) * floor( |bx| / 2 )
   oy = sgn(by) * floor( |by| / 2 )

4.4 Shortening
--------------

The outer tap's 2 x 2 neighbourhood must lie inside the window, which bounds
its offset to 127 horizontally and 47 vertically. A longer offset is
shortened with its direction kept:

.. code-block:: text

   if |ox| <= 127 and |oy| <= 47:
       sx = ox ;  sy = oy
   elif 47 * |ox| >= 127 * |oy|:
       sx = sgn(ox) * 127
       sy = sgn(oy) * floor( 127 * |oy| / |ox| )
   else:
       sy = sgn(oy) * 47
       sx = sgn(ox) * floor( 47 * |ox| / |oy| )

4.5 Tap Positions
-----------------

Tap k, for k from -M to M, lies at

.. code-block:: text

   px(k) = sgn(k * sx) * floor( |k * sx| / M )
   py(k) = sgn(k * sy) * floor( |k * sy| / M )

so tap 0 is the centre, px(-k) = -px(k), and the taps at +M and -M lie at
(sx, sy) and (-sx, -sy). Each position splits into a signed integer part
and a 4-bit fraction, ix = floor(px / 16) and fx = px - 16 * ix, and the same
for y. Then ix lies in [-8, 7] and iy in [-3, 2].

4.6 Bilinear Taps
-----------------

Tap k reads the four samples a = P[iy][ix], b = P[iy][ix + 1],
c = P[iy + 1][ix] and d = P[iy + 1][ix + 1], and interpolates:

.. code-block:: text

   top    = a * (16 - fx) + b * fx
   bottom = c * (16 - fx) + d * fx
   t(k)   = floor( (top * (16 - fy) + bottom * fy + 8) / 16 )

t(k) is in units of 1/16 of a luma step, from 0 to 16368. The centre tap is
t(0) = 16 * P[0][0].

4.7 Average and Noise
---------------------

The box average A and the local noise measure n are

.. code-block:: text

   S = sum of t(k) over k = -M .. M
   A = floor( (S * R + 32768) / 65536 )
   n = max(P[r][c]) - min(P[r][c])  over r, c in {-1, 0, 1}

4.8 Gain
--------

The gain g, in units of 1/16, is the register gain ``GAIN`` reduced linearly
by the block's reliability and by the noise measure. In revisions C to G a
reliability below the register field ``REL_MIN`` counts as 0. Revisions A
and B have no ``REL_MIN`` and behave as revision C with ``REL_MIN`` at 0, its
reset value. Revisions E to G report each block whose reliability this rule
sets to 0 in ``STATUS.REL_LOW`` (section 8.1), and their output equals
revision C's.

.. code-block:: text

   r = 0 if rel < REL_MIN, else rel                  0 to 15
   q = r + floor(r / 8)                              0 to 16
   a = 64 - min(64, floor(n / 2^NOISE_SHIFT))        0 to 64
   g = floor( GAIN * q * a / 1024 )                  0 to 255

4.9 Boost and Clamp
-------------------

With C = 16 * P[0][0]:

.. code-block:: text

   e  = C + floor( g * (C - A) / 16 )
   lo = min t(k) - 16 * MARGIN
   hi = max t(k) + 16 * MARGIN
   e' = min(max(e, lo), hi)
   Y' = min(max(floor((e' + 8) / 16), 0), 1023)

floor of a negative quotient rounds towards minus infinity (an arithmetic
shift). When ``CTRL.ENABLE`` is 0, Y' = P[0][0]. The output chroma is the
input chroma of the same pixel.

A reliability of 0, a reliability below ``REL_MIN`` and a gain of 0 each
pass the luma unchanged, since q or g is then 0. A zero
vector does so too when ``MARGIN`` is 0, because the clamp then holds the
output at the centre. With a margin above 0 it also does so for N of 7, 9
and 11, where A equals C whenever every tap does. With N = 13, N * R is
65533, so A can fall one sixteenth below C and a margin lets the output
rise by one step.

5 Latency and Throughput
========================

Let t be the rising edge of ``clk_pix`` at which input pixel (x, y + 3) is
sampled. Output pixel (x, y) is driven on ``vo_*`` by the edge t + L, so the
receiver samples it at t + L + 1. L is the same for every pixel and every
frame, is at most 40, and is read from ``INFO.LATENCY``. Because input lines
follow each other at the line period, this is three input line periods plus
L after input pixel (x, y) entered.

The last three output lines of a frame (lines ``HEIGHT`` - 3 to
``HEIGHT`` - 1) have no input line to follow. Their edge t is that of a
virtual input line that starts k line periods after the first pixel of input
line ``HEIGHT`` - 1, for k = 1, 2, 3. The line period used is the number of
clocks between the first pixels of input lines ``HEIGHT`` - 2 and
``HEIGHT`` - 1. With ``HEIGHT`` = 8 it is the period between lines 6 and 7
in the same way.

Output lines are contiguous. Each leaves ``WIDTH`` pixels on consecutive
clocks with ``vo_valid`` high, ``vo_eol`` on the last, and ``vo_sof`` on
pixel (0, 0) only. ``vo_data``, ``vo_sof`` and ``vo_eol`` are 0 while
``vo_valid`` is low. Input lines 0 to 2 of a frame produce no output.

6 Vector Link
=============

6.1 Transfers
-------------

The converter sends one vector word per block in raster order, ``WIDTH`` / 8
words per block row. A word is transferred at a rising edge of ``clk_pix`` at
which ``mv_valid`` and ``mv_ready`` are both high. The link carries no frame
marker. The converter must send the first word of a frame after that frame's
``vi_sof`` has been sampled, and must leave ``mv_valid`` low for at least 16
clocks before each ``vi_sof``. ``mv_ready`` is driven by a register and can
be low while ``mv_valid`` is high, so the converter must hold a word until it
is taken.

6.2 Banks and Swaps
-------------------

Two banks each hold one block row. One is filled from the link while the
other is read. A bank that is being filled accepts exactly ``WIDTH`` / 8
words, counted with the width of the frame's shadow registers, and then
``mv_ready`` falls.

The frame start edge is the edge after the one that samples ``vi_sof``. In a
frame that is in step at that edge (section 6.4), the fill of block row 0
opens at it and the words transferred from that edge on count for row 0, so
a word transferred at the frame start edge is word 0. A word is taken at
the frame start edge only if the link was out of step, a late rest was owed
or a fill was open before that edge. The banks swap at fixed points of the
frame:

* Swap 0 is the edge after the edge that samples the last pixel of input
  line 2. Block row 0 becomes readable, and the fill of block row 1 opens.
* Swap B + 1, for block row B from 0 to ``HEIGHT`` / 8 - 2, is the edge after
  the last column step of output line 8B + 7 (section 7.2). Block row B + 1
  becomes readable, and the fill of block row B + 2 opens when that row
  exists.

There is no swap after the frame's last block row. A late rest that a frame
still owes at the next frame start edge (section 6.3) is dropped there, and
the word transferred at that edge is not taken for it.
A word transferred at a swap edge is the last that counts for the row being
filled before that swap.

6.3 Underrun
------------

A bank that holds fewer than ``WIDTH`` / 8 words at its swap has underrun,
and ``STATUS.UNDERRUN`` is set. Vectors are stored two to a memory word, so
a row's words count as received only in whole pairs: the first
2 * floor(c / 2) words of a row of which c words arrived are used, and every
later block of the row uses the all-zero word. The last word of a row with
an odd number of blocks is used when the row is complete. The late rest of
an underrun row (``WIDTH`` / 8 - c words) is accepted and discarded, and only
then does the fill of the next row begin, so later rows stay aligned. An
underrun does not interrupt the frame.

6.4 Resynchronisation
---------------------

After a reset of the pixel domain and after every frame error of section 8,
the link is out of step. It then accepts and discards every word
(``mv_ready`` high) and the frame in progress, and every frame that starts
while the link is out of step, uses the all-zero word for every block, so it
passes unfiltered. The link is back in step at the first ``vi_sof`` for which
``mv_valid`` was low on each of the 16 edges up to and including the one that
samples ``vi_sof``, and that frame fills block row 0 from its frame start
edge on (section 6.2). No bank is filled while the link is out of step, so
no swap of such a frame sets ``UNDERRUN``. The condition keeps a word of an
earlier frame that the converter still holds from being taken as the first
word of a new frame.

7 Frame Timing
==============

7.1 Line Store
--------------

Input lines are written into a line store that holds six luma lines and
three chroma lines. Output line y is computed while input line y + 3
arrives, from luma lines y - 3 to y + 2 of the store and line y + 3 from the
input, with the edge rule of section 4.1.

7.2 Column Steps
----------------

Each output line is processed in ``WIDTH`` + 8 column steps on consecutive
clocks. Step s takes window column s (column ``WIDTH`` - 1 for s at or past
``WIDTH``), and output pixel s - 8 is computed from it, so steps 0 to 7 fill
the window and produce nothing. For output lines 0 to ``HEIGHT`` - 4, step 0
is the edge that samples the first pixel of input line y + 3. For the last
three lines, step 0 is the edge of the virtual line of section 5.

7.3 Horizontal Blanking
-----------------------

The column steps end 8 clocks after the input line, and the next line's first
block vector and first store words are prepared in the blanking. The
horizontal blanking, counted from the clock after a line's last pixel to the
clock before the next line's first pixel, must therefore be at least 40
clocks. ``HBLANK`` sets the minimum that the block checks (section 8), and
values below 40 act as 40.

7.4 Vertical Blanking
---------------------

The flush lines end at the edge after the last column step of output line
``HEIGHT`` - 1, which is 3 line periods plus ``WIDTH`` + 8 clocks after the
edge that samples the first pixel of input line ``HEIGHT`` - 1. The next
``vi_sof`` must be sampled at a later edge.

8 Errors and Status
===================

The block checks the input stream against the geometry of the shadow
registers. Each kind of error sets its own sticky bit in ``STATUS``. The
table below lists the errors and the point at which each is detected.

================  ==============================================================
Bit               Detected at
================  ==============================================================
``LINE_LENGTH``   the edge that samples a line's pixel with ``vi_eol`` before
                  pixel ``WIDTH`` - 1, its pixel ``WIDTH`` - 1 without
                  ``vi_eol``, or ``vi_valid`` low inside a line
``FRAME_LENGTH``  the edge that samples a ``vi_sof`` before all ``HEIGHT``
                  lines arrived, or the first pixel of a line past line
                  ``HEIGHT`` - 1
``HBLANK``        the edge that samples the first pixel of a line, other than
                  a ``vi_sof`` pixel, that follows its predecessor's last
                  pixel by fewer than max(``HBLANK``, 40) + 1 clocks
``FLUSH``         the edge that samples a ``vi_sof`` after all ``HEIGHT``
                  lines, at or before the edge that ends the flush lines
                  (section 7.4)
``UNDERRUN``      the second edge after a swap edge with the bank short
                  (section 6.3)
================  ==============================================================

Every error except ``UNDERRUN`` ends the frame. After an error detected at
edge n the column steps stop within two edges of it, output pixels whose
column step is before edge n leave, and those whose step is at n, n + 1 or
n + 2 may or may not leave. No ``vo_eol`` follows for a line that is cut.
The link goes out of step (section 6.4). A ``vi_sof`` always starts a new
frame as its line 0, also when it was itself the error. After any other
error the block ignores ``vi_valid`` until the next ``vi_sof``.

``UNDERRUN`` leaves the frame running, as section 6.3 describes.

8.1 Reliability Floor Status
----------------------------

Revisions E to G have one more sticky bit in ``STATUS``, bit 5, ``REL_LOW``.
It is not an error and changes nothing in the frame. It is set when a block
vector is filtered as if its reliability were 0 because it lies below a
nonzero ``REL_MIN``, that is, when the gain of section 4.8 is computed for
a block whose word has ``0 < rel < REL_MIN``.

The block's vector is taken on each of the eight output lines of its block
row. For block b of output line y, let t be the reference edge of output
pixel (8b, y): the edge that samples input pixel (8b, y + 3), or that of
the virtual line of section 5 for the last three lines. ``REL_LOW`` is set
at edge t + 11, which comes before the pixel leaves (edge t + L). It is set
again by each later such block, which has no effect while it is set. The
cases are:

* ``REL_MIN`` at 0, or at 1, never sets it, since no reliability is below 0
  and a reliability of 0 is not raised to 0 by the floor.
* A block that uses the all-zero word (a vector not received in time, the
  blocks of an underrun row past its used words, and every block of a frame
  that starts while the link is out of step, section 6) has a reliability
  of 0 and never sets it.
* ``REL_MIN`` comes from the frame's shadow copy (section 9). A write of
  ``REL_MIN`` in mid-frame, or at the frame start edge, acts from the next
  frame on.
* A vector word transferred at the frame start edge of a frame that is in
  step counts as word 0 of block row 0 (section 6.2), and a word
  transferred at a swap edge counts for the row being filled before the
  swap. Either can set the bit on the lines of its row. A word that the link
  discards, as at the frame start edge of a frame that stays out of step,
  sets nothing.
* ``CTRL.ENABLE`` at 0 passes the luma unchanged, but the gain is still
  computed, so ``REL_LOW`` is set as with ``ENABLE`` at 1.
* After a frame error detected at edge n, the column steps stop within two
  edges (section 8), so a block whose edge t + 11 is n - 2 or later may or
  may not set the bit.

``REL_LOW`` is cleared by writing 1 to ``STATUS`` bit 5 and reset by the
pixel-domain reset, with the timing of bits 0 to 4. A clear takes effect
within two ``clk_pix`` periods of its handshake edge. A clear whose
handshake edge is the setting edge t + 11, or an earlier one, leaves the
bit set, and a clear at a later edge removes it. This is the rule of bits
0 to 4 (interface specification, section 5.2), whose detection edge comes
one edge before ``STATUS`` shows them set, where t + 11 is already the edge
at which ``STATUS`` shows ``REL_LOW``.

9 Registers and Shadow Copy
===========================

The register file sits in the ``clk_reg`` domain and is written over
AXI4-Lite. The pixel domain works from a shadow copy of the processing
fields, loaded at the frame start edge (section 6.2), so each frame is
processed with one set of values. A register write that takes effect at
the same ``clk_pix`` edge as the shadow load is not in the loaded set. The
register map is in the interface specification.

10 Resets
=========

Each clock domain has its own reset port, asynchronous at the port and
synchronised in its own domain. The cycle-by-cycle behaviour is in the
interface specification. A reset of the pixel domain drops ``vo_valid`` and
``mv_ready``, empties both vector banks, clears ``STATUS``, keeps the
register file, and waits for the first ``vi_sof`` after it ends. A reset of
the register domain returns the registers to their defaults and holds every
AXI ready and valid output low. The pixel domain keeps its shadow copy until
the next ``vi_sof``, which loads the defaults.

11 Scan
=======

Every flop is a scan flop, and the block has 16 chains between
``scan_in[15:0]`` and ``scan_out[15:0]``. While ``scan_en`` is high every
chain shifts one bit on each rising clock edge, every clock gate is open and
the SRAM chip enables are held off. Both clock ports then run at 100 MHz
with their rising edges together. The 11,828 flops are shared so that the
chains differ by one flop at most, as the table below gives.

=====================  ======  ====================================================
Chains                 Flops   Clock domains, in shift order
=====================  ======  ====================================================
One (the mixed chain)  739     148 ``clk_reg`` flops, a lockup latch, 591 ``clk_pix`` flops
Four                   740     ``clk_pix``
Eleven                 739     ``clk_pix``
=====================  ======  ====================================================

The ``clk_reg`` domain is too small for a chain of its own, so its flops
lead the mixed chain. The domains meet at one lockup latch between the last
``clk_reg`` flop and the first ``clk_pix`` flop. The latch is transparent
while ``clk_reg`` is low. It holds the last ``clk_reg`` bit through the high
phase and passes it at the falling edge, so the ``clk_pix`` flop after it
takes the bit at the next rising edge whatever the skew between the two
clock trees, within half a shift period. The latch adds no shift cycle. In
the signed-off layout the mixed chain is chain 6, and the layout's chain
record lists the flops of every chain in shift order.

Revision C adds 12 flops to two chains and leaves the other 14 as they
are, so a full load takes 747 shift cycles. The table below gives its
changed chains.

=====  ======  ============================================================
Chain  Flops   Added flops
=====  ======  ============================================================
6      747     ``u_regs.cfg_rel_min``, 4 ``clk_reg`` flops ahead of the
               latch, and ``u_frame.rel_min``, 4 ``clk_pix`` flops
7      744     ``u_filter.line_rel_min``, 4 ``clk_pix`` flops
=====  ======  ============================================================

Revisions D to G stitch the chains anew by clock leaf. In revision D every
chain holds 740 flops, with 152 ``clk_reg`` flops ahead of the latch in
chain 6. In revisions E, F and G, with five more registers, chains 3, 6, 9,
12 and 15 hold 741 flops and the others 740, with 153 ``clk_reg`` flops
ahead of the latch, so a full load takes 741 shift cycles.

..
   ===========================================================================
   interface.rst : ports, registers and reset behaviour of mcif
   ===========================================================================

======================================
Panzhihua-MCIF Interface Specification
======================================

1 Ports
=======

The block ``mcif`` has the ports below. No path from an input port to an
output port passes without a register, and every output port is driven
directly by a register. ``mv_valid`` reaches the ``mv_ready`` register
through logic, and ``s_axi_awvalid``, ``s_axi_wvalid``, ``s_axi_arvalid``,
``s_axi_bready`` and ``s_axi_rready`` reach the slave's ready, valid and
register-write logic. Edges are those of revision A. In revision B the
``vo_`` ports move to the east end of the south edge, in the same order.

=====================  ===  =====  =========  =====================  ===========================================
Port                   Dir  Width  Clock      Edge                   Function
=====================  ===  =====  =========  =====================  ===========================================
``clk_pix``            in   1                 south                  Pixel clock, 1.188 GHz (revisions F, G 1.4256 GHz)
``clk_reg``            in   1                 south                  Register clock, ``clk_pix`` / 2
``rst_pix_n``          in   1      async      south                  Pixel-domain reset, active low
``rst_reg_n``          in   1      async      north                  Register-domain and AXI reset, active low
``vi_valid``           in   1      clk_pix    west                   Input pixel valid
``vi_sof``             in   1      clk_pix    west                   First pixel of a frame
``vi_eol``             in   1      clk_pix    west                   Last pixel of a line
``vi_data``            in   20     clk_pix    west                   [9:0] Y, [19:10] Cb or Cr
``mv_valid``           in   1      clk_pix    west                   Vector word valid
``mv_data``            in   24     clk_pix    west                   [9:0] vx, [19:10] vy, [23:20] rel
``mv_ready``           out  1      clk_pix    west                   Vector word taken
``s_axi_awaddr``       in   12     clk_reg    north                  Write address
``s_axi_awvalid``      in   1      clk_reg    north                  Write address valid
``s_axi_awready``      out  1      clk_reg    north                  Write address ready
``s_axi_wdata``        in   32     clk_reg    north                  Write data
``s_axi_wstrb``        in   4      clk_reg    north                  Write byte strobes
``s_axi_wvalid``       in   1      clk_reg    north                  Write data valid
``s_axi_wready``       out  1      clk_reg    north                  Write data ready
``s_axi_bresp``        out  2      clk_reg    north                  Write response
``s_axi_bvalid``       out  1      clk_reg    north                  Write response valid
``s_axi_bready``       in   1      clk_reg    north                  Write response ready
``s_axi_araddr``       in   12     clk_reg    north                  Read address
``s_axi_arvalid``      in   1      clk_reg    north                  Read address valid
``s_axi_arready``      out  1      clk_reg    north                  Read address ready
``s_axi_rdata``        out  32     clk_reg    north                  Read data
``s_axi_rresp``        out  2      clk_reg    north                  Read response
``s_axi_rvalid``       out  1      clk_reg    north                  Read data valid
``s_axi_rready``       in   1      clk_reg    north                  Read data ready
``vo_valid``           out  1      clk_pix    east (A), south (B)    Output pixel valid
``vo_sof``             out  1      clk_pix    east (A), south (B)    First pixel of a frame
``vo_eol``             out  1      clk_pix    east (A), south (B)    Last pixel of a line
``vo_data``            out  20     clk_pix    east (A), south (B)    [9:0] Y, [19:10] Cb or Cr
``scan_en``            in   1                 south                  Scan shift enable, 0 in functional mode
``scan_in``            in   16                south                  Scan chain inputs
``scan_out``           out  16                south                  Scan chain outputs
=====================  ===  =====  =========  =====================  ===========================================

The ``s_axi_`` ports stand on the north edge west of the notch. ``scan_out``
is unspecified in functional mode.

2 Clocks
========

``clk_reg`` is ``clk_pix`` divided by two in the chip's clock generator, with
every rising edge of ``clk_reg`` aligned to a rising edge of ``clk_pix``. The
two domains are timed together and their crossings are plain register to
register paths. The skew between the two clock ports must stay within 20 ps
in either direction. The block's constraints add these 20 ps to the setup
and hold uncertainty of every path between the two clocks, so a crossing
that closes in the block also closes at the chip.

In scan shift both clock ports run at 100 MHz with ``scan_en`` high.

3 Video Ports
=============

Video in is sampled at each rising edge of ``clk_pix``. The format, the
geometry rules and the checks are in the functional specification, sections
3 and 8. Video out is driven by the rising edges of ``clk_pix``. Neither
port has back-pressure. ``vo_data``, ``vo_sof`` and ``vo_eol`` are 0 while
``vo_valid`` is low.

4 Vector Link
=============

A word is transferred at a rising edge of ``clk_pix`` at which ``mv_valid``
and ``mv_ready`` are both high. ``mv_ready`` is high while a bank is open for
filling and not yet full, while the late rest of an underrun row is being
discarded, and while the link is out of step. It is low otherwise, and
during a pixel-domain reset. The converter's obligations and the bank rules
are in the functional specification, section 6. A word transferred at a
swap edge counts for the row being filled before that swap.

After a frame error detected at edge n (functional specification,
section 8), ``mv_ready`` is high from edge n + 2 on, for as long as the
link is out of step. Where the error is a ``vi_sof`` that brings the link
back in step, it is high at edge n + 2 and then follows the fill of row 0.
At edges n and n + 1 it may still follow the fill that the error ends, and
no word transferred from edge n on is used for that fill.

5 Register Interface
====================

5.1 Transfers
-------------

The AXI4-Lite slave runs on ``clk_reg``. Write address and write data are
taken together. At an edge where ``s_axi_awvalid`` and ``s_axi_wvalid`` are
both high, no write is in progress and ``s_axi_bvalid`` is low, the slave
raises ``s_axi_awready`` and ``s_axi_wready`` for one cycle. The write takes
effect at the next edge (the handshake edge), and ``s_axi_bvalid`` rises
after it and stays high until an edge with ``s_axi_bready`` high. A write
address may arrive before, with or after its data: the slave waits until
both are valid. A new write is not started while ``s_axi_bvalid`` is high.

At an edge where ``s_axi_arvalid`` is high, no read is in progress and
``s_axi_rvalid`` is low, the slave raises ``s_axi_arready`` for one cycle.
At the next edge (the handshake edge) it captures the register's value and
raises ``s_axi_rvalid``, which stays high until an edge with
``s_axi_rready`` high. Reads and writes proceed independently.

Address bits [1:0] are ignored. ``s_axi_wstrb`` selects the bytes written.
Bits that the map does not list read as 0 and ignore writes. An address that
the map does not list gives the response DECERR (2'b11), read data 0 and no
write. Every other access gives OKAY (2'b00). A write to a read-only
register is ignored and answered with OKAY.

5.2 Requests that Meet
----------------------

The table below gives the outcome wherever two requests meet on one
register or resource.

====================================================  ==========================================================
Case                                                  Outcome
====================================================  ==========================================================
Read and write of one register, same handshake edge   The read returns the value from before the write
Write address before its data, or data before         The write waits for both, and its outcome is the same
its address
Register write at the frame start edge, the           The shadow copy takes the old value; the new one applies
``clk_pix`` edge after ``vi_sof`` is sampled          from the next frame
``STATUS`` clear at the edge where the same error     The bit stays set
sets the bit, or in the following ``clk_pix``
period
``STATUS`` clear at the edge where ``REL_LOW`` is     The bit stays set; a clear at a later edge
set (functional specification, section 8.1), or       clears it
before it
Vector word at a swap edge                            It counts for the row being filled before the swap
Vector word at the frame start edge                   Taken only if ``mv_ready`` was high before that edge.
                                                      It counts as word 0 of block row 0 if the frame is in
                                                      step at that edge, and a late rest still owed is
                                                      dropped without it. A frame that stays out of step
                                                      discards it
====================================================  ==========================================================

5.3 Register Map
----------------

The registers are listed below. Addresses are byte addresses. The fields
marked with S are copied into the shadow copy at each frame start edge
(functional specification, section 9).

=======  ===========  ======  ===========  ==========  ======================================================
Address  Name         Access  Field        Reset       Meaning
=======  ===========  ======  ===========  ==========  ======================================================
0x000    ``ID``       RO      [31:0]       0x4D434946  Block identifier
0x004    ``INFO``     RO      [3:0] TAPS   N           Tap count
                              [15:8]       L           Pipeline latency in clocks
                              LATENCY
                              [23:16]      0x45 to     Layout revision, the letter E, F or G (revisions
                              REVISION     0x47        E to G; 0 in revisions A to D)
0x008    ``CTRL``     RW      [0] ENABLE   0           S: 1 filters luma, 0 passes it unchanged
0x00C    ``WIDTH``    RW      [11:0]       3840        S: active width, multiple of 24, 24 to 3840
0x010    ``HEIGHT``   RW      [11:0]       2160        S: active height, multiple of 8, 8 to 4088
0x014    ``HBLANK``   RW      [11:0]       560         S: minimum horizontal blanking; below 40 acts as 40
0x018    ``DUTY``     RW      [7:0]        255         S: hold duty, 1/256
0x01C    ``GAIN``     RW      [7:0]        16          S: boost gain, 1/16
0x020    ``NOISE``    RW      [2:0] SHIFT  2           S: noise measure shift
0x024    ``MARGIN``   RW      [9:0]        0           S: overshoot margin, luma steps
0x028    ``STATUS``   W1C     [0]          0           LINE_LENGTH error seen
                              [1]          0           FRAME_LENGTH error seen
                              [2]          0           HBLANK error seen
                              [3]          0           FLUSH error seen
                              [4]          0           UNDERRUN seen
                              [5]          0           REL_LOW: a block vector was taken as
                                                       reliability 0 under ``REL_MIN`` (revisions E to G)
0x02C    ``REL_MIN``  RW      [3:0]        0           S: block vectors of a lower reliability are not
                                                       filtered (revisions C to G)
=======  ===========  ======  ===========  ==========  ======================================================

Revision C adds ``REL_MIN``. In revisions A and B the address 0x02C is not
in the map and gives DECERR. In revision C a block vector whose reliability
is below ``REL_MIN`` is filtered as if its reliability were 0, so its pixels
leave with their luma unchanged (functional specification, section 4.8).
With ``REL_MIN`` at 0 the output of revision C equals that of revisions A
and B. Revisions A to D have no register that gives the revision, so
software tells revision C (and D, which has C's function) apart by the OKAY
response of a read of 0x02C.

Revision E has the function of revision C and adds two fields. ``INFO``
bits [23:16], ``REVISION``, read 0x45, the letter E; revisions A to D read
0 there. ``STATUS`` bit 5, ``REL_LOW``, is set when a block vector is
filtered as if its reliability were 0 because it lies below a nonzero
``REL_MIN`` (functional specification, section 8). It follows the rules of
bits 0 to 4 below. The video output of revision E equals that of revision C
for every input and register setting. Software reads ``REVISION`` to tell
revision E from the earlier ones, which all read 0 there.

Revision F is the 4K144 speed grade of revision E: the same function,
registers and ports, with ``clk_pix`` at 1.4256 GHz (701.4 ps) and
``clk_reg`` at 712.8 MHz (1402.8 ps). ``INFO.REVISION`` reads 0x46, the
letter F, and ``INFO.LATENCY`` reads 25, as in revisions A to E. The video
output of revision F equals that of revision E for every input and register
setting. The table below gives the external delays of each interface,
which keep revision B's share of the period.

=====================  ============  ===========  ===========
Ports                  Clock         Revision B   Revision F
=====================  ============  ===========  ===========
``vi_*``               ``clk_pix``   421 ps       351 ps
``vo_*``               ``clk_pix``   421 ps       351 ps
``mv_*``               ``clk_pix``   380 ps       317 ps
``s_axi_*``            ``clk_reg``   760 ps       633 ps
=====================  ============  ===========  ===========

Revision G is revision F with the clock of each SRAM gated by the SRAM's
own chip enable: the same function, registers, ports, clocks and external
delays. ``INFO.REVISION`` reads 0x47, the letter G, and ``INFO.LATENCY``
reads 25. The video output of revision G equals that of revision F for
every input and register setting, and a chip made for revision F takes
revision G pin for pin.

``STATUS`` bits are set by the pixel domain and cleared by writing 1. A
clear takes effect within two ``clk_pix`` periods of its handshake edge. The
bits are reset by the pixel-domain reset, not by the register-domain reset.

6 Resets
========

6.1 Pixel Domain
----------------

Let A be the first rising edge of ``clk_pix`` that samples ``rst_pix_n`` low,
and E the first that samples it high again. ``clk_pix`` must run throughout.

=======================  =================================================================
Edges                    Behaviour
=======================  =================================================================
up to A                  Normal operation
A + 1                    Video inputs sampled from this edge on are ignored. ``vo_*``
                         and ``mv_ready`` are still driven as in normal operation
A + 2 to E + 1           In reset. ``vo_valid`` and ``mv_ready`` are 0 from edge A + 2;
                         ``vo_sof``, ``vo_eol`` and ``vo_data`` are 0. A vector word
                         transferred at A + 2 is the last one taken. Both vector banks
                         are emptied, every word taken so far is discarded, and
                         ``STATUS`` is cleared
E + 2                    First edge out of reset. ``mv_ready`` rises at this edge, since
                         the link is out of step, so the first word is taken at E + 3.
                         A ``vi_sof`` sampled at this edge or later starts a frame
=======================  =================================================================

The register file and the AXI port are not affected. Output pixels that
were in flight when the reset acted never leave. The first frame after the
reset is filtered only if the link comes back in step at its ``vi_sof``
(functional specification, section 6.4). Edges before E + 2 do not count
towards the 16 idle edges of that rule.

6.2 Register Domain
-------------------

Let A be the first rising edge of ``clk_reg`` that samples ``rst_reg_n`` low,
and E the first that samples it high again. ``clk_reg`` must run throughout.
``rst_reg_n`` is the AXI interface reset, so the master is reset with it.

=======================  =================================================================
Edges                    Behaviour
=======================  =================================================================
up to A + 1              Normal operation; a handshake at A + 1 completes, and its write
                         takes effect
A + 2 to E + 1           In reset. ``s_axi_awready``, ``s_axi_wready``, ``s_axi_bvalid``,
                         ``s_axi_arready`` and ``s_axi_rvalid`` are 0 from edge A + 2,
                         and so are ``s_axi_bresp`` and ``s_axi_rresp``. Every register
                         is at its reset value. A response that was due is dropped
E + 2                    First edge out of reset. A request that is valid at this edge is
                         taken as in section 5.1, so its ready rises after E + 2 and its
                         handshake edge is E + 3
=======================  =================================================================

The pixel domain is not affected: it goes on with its shadow copy, and the
next ``vi_sof`` loads the reset values. ``STATUS`` keeps its bits.

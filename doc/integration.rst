..
   ===========================================================================
   integration.rst : chip integration notes for mcif
   ===========================================================================

=========================================
Panzhihua-MCIF Chip Integration Notes
=========================================

1 Placement in the Chip
=======================

``mcif`` is a hard block between the frame-rate converter and the panel
output stage. Its outline is an L. The bounding box is twice as wide as it
is high, and its north-east quarter is left free for the converter's vector
cache. No row, cell, wire, via or pin of the block enters that quarter on
any layer, power included. The outline figures are in the physical design
plan.

2 Clocks
========

The chip's clock generator must provide the clocks listed below.

==============  =========  ===================================================
Port            Frequency  Requirement
==============  =========  ===================================================
``clk_pix``     1.188 GHz  Pixel clock, one pixel per clock
``clk_reg``     594 MHz    ``clk_pix`` divided by two, rising edges aligned
==============  =========  ===================================================

The two domains are timed together inside the block, with no
synchronizers between them. The skew between the two clock ports, measured
at the block's pins, must stay within 20 ps in either direction. The block
was closed with these 20 ps added to the setup and hold uncertainty of every
path between the clocks. In scan shift both ports are driven at 100 MHz.

3 Resets
========

``rst_pix_n`` and ``rst_reg_n`` are asynchronous at the pins and
synchronized inside, each in its own domain. Each clock must run while its
reset is low, and a reset acts two clock edges after it is sampled. The
cycle-by-cycle behaviour is in the interface specification, section 6.
``rst_reg_n`` is the AXI interface reset, so the AXI master must be reset
with it.

4 Neighbours
============

The frame-rate converter must meet the rules below, which the block
relies on.

* It sends the first vector word of a frame only after the frame's
  ``vi_sof``, in raster order, ``WIDTH`` / 8 words per block row.
* It leaves ``mv_valid`` low for at least 16 clocks before each ``vi_sof``.
* It holds a word on the link until ``mv_ready`` takes it.

The video source must keep at least 40 clocks of horizontal blanking and a
line period of at most 32,767 clocks, and
a vertical blanking long enough for the three flush lines (functional
specification, section 7.4). The panel output stage receives ``vo_*`` with
no back-pressure.

5 Port Budgets and Pin Order
============================

The port budgets of the table below count from the mean clock arrival at
the block's registers. Revision B tightens video in and video out to 421 ps
and moves video out to the east end of the south edge, in the same order.

==================  ==================  ==================
Ports               Revision A          Revision B
==================  ==================  ==================
``vi_*``            337 ps              421 ps
``mv_*``            380 ps              380 ps
``vo_*``            337 ps              421 ps
``s_axi_*``         760 ps              760 ps
==================  ==================  ==================

The pin order of each revision is given by ``pins/mcif_a.pins`` and
``pins/mcif_b.pins``.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. It is fed from bumps on its M9 straps. The analysis assumes a
bump of each rail every 50 um, each a 16 um square pad landing on the M9
straps, which the chip's bump plan must provide. The static IR-drop limit
of 3 % per rail is the block's own share. The drop of the chip's grid above
the bumps adds to it and must be budgeted at the chip level. M8 and M9 carry
power only.

7 Scan
======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` high. Clock gates
open and the SRAM chip enables are held off while ``scan_en`` is high.

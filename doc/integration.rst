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

8 Hand-off Views
================

``make handoff`` gathers the views of each revision in
``build/handoff/mcif_a`` and ``build/handoff/mcif_b``. Each folder has a
``manifest.txt`` that gives every file with its SHA-256 checksum and the
make stage that made it. The files are listed in the table below.

============================  ==============================================
File                          Contents
============================  ==============================================
``mcif.odb``, ``mcif.def``    Routed layout, in the layout tool's database
                              and as DEF
``mcif.gds``                  Final GDS
``mcif.lef``                  Abstract, with the notch left free
``mcif.v``                    Final netlist, without fill
``mcif_CORNER.lib``           Timing model of the functional mode
``mcif_shift_CORNER.lib``     Timing model of scan shift
``mcif_*CORNER.arrival``      Clock arrival at the registers of that model
``mcif_CORNER.spef``          Parasitics
``mcif_func.sdc``             Functional constraints as the layout wrote them
``mcif_shift.sdc``            Scan shift constraints as the layout wrote them
``mcif_a.pins``               Pin order (``mcif_b.pins`` for revision B)
============================  ==============================================

CORNER is ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF). Each model
was written with one corner loaded and without the boundary driving cells,
so that the fast model keeps the fast clock-to-output and no arc holds the
driver of the clock port. The models carry the block's on-chip variation
derates, so the chip must not derate them again. The platform has one set
of extraction rules, so every corner has the same parasitics. The written
constraints name the registers that the budgets count from, so they serve
flat timing with the netlist and parasitics.

The port budgets of section 5 count from the mean clock arrival at the
block's registers, which a timing model cannot carry. The ``.arrival``
files give it for each clock, as the mean early and late arrival from the
clock pin with the boundary driver of the constraints. The table below
lists them for the functional mode of revision A. Revision B has the same
figures.

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,694     247.1       287.4
``clk_reg``   SS      148        238.7       273.2
``clk_pix``   TT      11,694     182.3       211.1
``clk_reg``   TT      148        179.0       204.1
``clk_pix``   FF      11,694     145.5       168.0
``clk_reg``   FF      148        143.9       163.6
============  ======  =========  ==========  ==========

``make check-handoff`` times each model as a black box with these
arrivals and compares every port group with sign-off. An input budget
then starts at the late arrival for setup and the early one for hold, and
an output budget ends at the mean of the two.

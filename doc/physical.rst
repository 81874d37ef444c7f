..
   ===========================================================================
   physical.rst : floorplan, power grid and clock plan of mcif
   ===========================================================================

=====================================
Panzhihua-MCIF Physical Design Plan
=====================================

1 Outline
=========

The block is one flat level in ASAP7, with signals on M1 to M7 and power on
M8 and M9. Its die is an L. The bounding box is W x H with W = 2H, and the
quarter x > W/2, y > H/2 is removed for the converter's vector cache. The
core follows the L at a margin of 1.08 um (four rows), so its area is

.. code-block:: text

   A(H) = 1.5 H^2 - 6 m H + 4 m^2,    m = 1.08 um

Utilization is the area of standard cells and taps plus the macros, over
A(H), and is set at 48 %. The outline was first sized from the plan's
estimate (H = 195 um) and then frozen from the first routed layout at
13 taps. The table below gives the derivation.

==============================================  ==============
Quantity                                        Value
==============================================  ==============
Macros (12 x 16.72 x 84, 2 x 16.72 x 42 um)     18,258 um2
Cells and taps of the first routed layout       8,860 um2
Core area needed at 48 %                        56,496 um2
H from A(H), rounded up to whole rows           196.29 um
W = 2H                                          392.58 um
Core area of the L                              56,501 um2
Die area (bounding box)                         77,060 um2
==============================================  ==============

2 Macro Placement
=================

The floorplan follows the data flow from west to east. A 15 um band along
the west edge holds the input registers of video in and the vector link.
The twelve line-store macros stand upright in the west half, in two rows of
six. The south row holds luma macros 0 to 5, next to the window. The north
row holds the four chroma macros and luma macros 6 and 7. Each row is three
pairs, and the west macro of a pair is mirrored so that both pin edges face
a 12.96 um channel. The channel holds the address, write-data and read
registers of its two macros. Pairs stand 1.08 um apart, back to back. The
two vector macros are stacked 2.16 um apart at the east end of the north
row, with their pins facing the register block, which fills the rest of
the north half up to the notch.

The window, the crossbar and the taps take the south strip east of the
macro rows, with the window at its west end beside the luma read bus. The
video-out registers sit in a 25 um corner at the south-east, which serves
the pins of both revisions. The last 60 um of the south edge hold no macro,
pin or blockage.

3 Pins
======

Pins are placed from the pin-order files ``pins/mcif_a.pins`` and
``pins/mcif_b.pins``, in the order those files give. Video in and the
vector link are on M4 on the west edge, AXI on M7 on the north edge west
of the notch, and video out on M4 on the east edge below the notch in
revision A. Revision B moves video out to M7 at the east end of the south
edge. Clocks, the pixel reset and the scan ports are on M7 on the south
edge near the centroid of the flops. ``rst_reg_n`` is on the north edge.

4 Power Grid
============

The grid has M1 and M2 rails, M5 straps at a 5.4 um pitch, M6 straps at a
10.8 um pitch, and M8 and M9 straps of 1.6 um at a 5.4 um pitch. Each M6
strap is centred in a gap between M8 straps, so that the M5 to M8 stacks of
one net never land on an M6 strap of the other. M7 carries only the vias of
those stacks, each at most seven cuts long so that its M6 and M7 landings
stay within the layers' width rules. The M5 pitch gives every macro channel
two straps of each net. Each macro gets M5 straps at a 2.16 um pitch over
its M4 supply pins. The grid follows the L and nothing of it enters the
notch. The floorplan stops if one net has under half the other's M7 to M8
vias in the core, because a net joined only through a macro strap still
passes the connectivity check.

The supplies are fed from bumps. Each rail has a bump every 50 um, a 16 um
square pad landing on the M9 straps, as the integration notes state. The
landing points are written by the floorplan into the sign-off
configuration. The static drop is analysed at SS with 3 mW for each
256 x 128 macro and 2 mW for each 256 x 64 macro, and reported by region.

5 Clocks
========

``clk_pix`` and ``clk_reg`` each get a tree from their own south-edge pin.
The SRAMs' clock pins are taken off before the tree is built and are hung
beside the register tree afterwards, so that they do not form a separate
macro tree. The ``clk_reg`` tree is balanced to the mean insertion delay of
the ``clk_pix`` flops, within 20 ps at SS and at FF, which keeps the hold
repair of the crossings between the domains small. The limit equals the
skew that the chip may add between the clock ports. Clock wires are estimated on M5. The constraints are
read again once the tree is built, so that the port budgets count from the
mean clock arrival of the built tree.

6 Timing Budget
===============

Every path is closed at SS, 0.63 V, 100 C with 5 % derates on cells and
nets, 10 % on the typical-only SRAM views, and 25 ps of setup uncertainty.
Hold is closed at SS and FF with 8 ps. Paths between the two clocks carry
20 ps more for the skew between the clock ports. A pipeline stage holds
about 12 to 16 gate levels, every selection level of the crossbar is
registered, and every SRAM output is registered beside its macro. LVT is the
first threshold voltage; repair may use SLVT, which must stay under 25 % of
the instances.

7 Scan
======

Every flop is a scan flop. They are stitched by location after a first
global placement into 16 chains, one clock domain each: 15 chains of the
``clk_pix`` domain and one of the ``clk_reg`` domain. The ``clk_reg`` domain
holds 148 flops, so its chain cannot reach the length of the others. Every
clock gate takes ``scan_en`` as its test enable, and the SRAM chip enables
are held off while ``scan_en`` is high.

8 Revision B
============

Revision B is made as an ECO on the routed revision A layout, whose stages
stay as they are. The ECO stage moves the 23 video out pins to M7 at the
east end of the south edge, in the order of ``pins/mcif_b.pins`` and spread
over the same 50 um span that the floorplan reserves there. It removes the
wires of the 23 port nets and routes them again from the output inverters
in the south-east corner. The corner lies within 40 um of both pin rows,
so the new nets need no buffer. The stage fails if any other pin moves.

The netlist, the clock tree, every cell and fill place and the outline are
kept, and sign-off compares each of them with the revision A layout. At
most 3 % of the 55,656 standard cells may be added or moved.

The picture below shows revision B, with the video out nets selected.

.. image:: images/mcif_eco.png
   :width: 100%

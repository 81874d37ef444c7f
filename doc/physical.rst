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

3 Placement and Size
====================

The standard cells take the south strip east of the macro rows and the
channels between the macros. The global placer is given a target density
of 0.50. At 0.70 it packed the logic into a block of about 100 x 100 um
over the crossbar and left the east end of the strip almost empty. Timing
repair then had little room there. Both densities were laid out from the
same floorplan and netlist, and the table below compares them. Region
figures come from ``make region-report``: utilization is standard-cell
area over the row area of the region, and congestion is the router's
usage over capacity per gcell on the rows.

=================================================  ==============  ==============
Figure                                             0.70            0.50
=================================================  ==============  ==============
Wire length at placement (HPWL)                    395.8 mm        435.2 mm
Instances after routing, taps and fill aside       56,003          54,843
Global-route edges over capacity                   1               0
Sign-off setup slack, SS                           +38.4 ps        +83.5 ps
Sign-off hold slack, FF                            +4.4 ps         +4.3 ps
Crossbar utilization, mean and fullest 10 um bin   57.6 %, 82.6 %  41.9 %, 55.6 %
Crossbar congestion, mean and 95th percentile      49.0 %, 70.3 %  47.1 %, 66.7 %
East strip utilization                             0.3 %           16.4 %
=================================================  ==============  ==============

The crossbar region is x 180 to 280 um and y 0 to 100 um, and the east
strip is x 280 to 392.58 um south of the notch. At 0.50 no gcell of the
crossbar is over capacity, and the fullest ones reach it.

The plan estimates about 50,000 instances at the placement with repair,
fill, taps and decap aside. At 13 taps, the largest tap count, the design
has 41,802 cells from synthesis and 44,814 placed instances, and the
routed layout has 54,843. No logic is added to reach a size. The table
below gives the cells of each unit, from a synthesis that keeps the units
apart (``make unit-counts``, 41,683 cells against 41,802 flat).

======================  ======  =======  =========
Unit                    Copies  Cells    Registers
======================  ======  =======  =========
Resampler (crossbar)    12      21,178   3,904
Line store              1       7,821    4,320
Boost                   1       4,194    973
Window                  1       3,579    1,190
Vector store            1       1,261    427
Vector stage            1       1,239    219
Frame control           1       1,039    279
Output                  1       794      327
Registers               1       438      146
Top and synchronizers   3       140      43
======================  ======  =======  =========

The estimate counts 40,000 to 50,000 cells at 9 taps, with about 7,000
flops and a third of the cells in the crossbar, and 7,000 to 11,000 more
from layout. The resamplers come out at 1,765 cells each on average, in
line with the crossbar's third at 9 taps. The shortfall lies in the other
units, which hold 20,505 cells against the 27,000 to 33,000 that the rest of
the estimate leaves them, although they hold more flops than estimated.
The layout's share comes mostly after placement: repair adds 2,951 cells at
placement, and the clock tree (1,038 buffers), the hold buffers at the SRAM
inputs and elsewhere (8,763) and later repair add 10,043 more by routing.

4 Pins
======

Pins are placed from the pin-order files ``pins/mcif_a.pins`` and
``pins/mcif_b.pins``, in the order those files give. Video in and the
vector link are on M4 on the west edge, AXI on M7 on the north edge west
of the notch, and video out on M4 on the east edge below the notch in
revision A. Revision B moves video out to M7 at the east end of the south
edge. Clocks, the pixel reset and the scan ports are on M7 on the south
edge near the centroid of the flops. ``rst_reg_n`` is on the north edge.

5 Power Grid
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

6 Clocks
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

7 Timing Budget
===============

Every path is closed at SS, 0.63 V, 100 C with 5 % derates on cells and
nets, 10 % on the typical-only SRAM views, and 25 ps of setup uncertainty.
Hold is closed at SS and FF with 8 ps. Paths between the two clocks carry
20 ps more for the skew between the clock ports. A pipeline stage holds
about 12 to 16 gate levels, every selection level of the crossbar is
registered, and every SRAM output is registered beside its macro. LVT is the
first threshold voltage; repair may use SLVT, which must stay under 25 % of
the instances.

8 Scan
======

Every flop is swapped for a scan flop after the floorplan. The flops are
stitched by location after the first global placement into 16 chains that
differ by one flop at most. The ``clk_pix`` flops are cut west to east into
16 stripes, and each chain zigzags through its stripe in 5 um bands with
both ends near the scan pins on the south edge. The 148 ``clk_reg`` flops
cannot fill a chain of 739, so they lead the chain whose stripe lies
nearest to the register block, which then holds 591 ``clk_pix`` flops after
them. Every other chain stays in the ``clk_pix`` domain. The table below
gives the chains of the signed-off layout.

=================  =====  ============================================
Chains             Flops  Domains
=================  =====  ============================================
6                  739    148 ``clk_reg``, lockup latch, 591 ``clk_pix``
3, 7, 11, 15       740    ``clk_pix``
11 others          739    ``clk_pix``
=================  =====  ============================================

The domains meet at one lockup latch (``DLLx1_ASAP7_75t_L``,
``scan_lockup_6``), which takes the clock net of the last ``clk_reg`` flop
and is transparent while that clock is low. In shift the ``clk_pix`` flop
after it then samples a value that has stood for half a period, so the
crossing holds for any skew under half a shift period between the trees
and the clock ports, which may differ by 20 ps. Shift-mode timing treats the latch as a ``clk_reg``
register and the path from it as a crossing into ``clk_pix``, with the
port skew in its uncertainty. In the functional mode ``scan_en`` holds the
scan multiplexers, so the latch feeds no functional path. No chain ends on
or feeds the latch from the first stage of a reset synchronizer. Every
clock gate takes ``scan_en`` as its test enable, and the SRAM chip enables
are held off while ``scan_en`` is high.

9 Revision B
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
most 3 % of the 54,843 standard cells (1,645) may be added or moved.

The picture below shows revision B, with the video out nets selected.

.. image:: images/mcif_eco.png
   :width: 100%

10 Revision C
=============

Revision C adds the ``REL_MIN`` register (interface specification, section
5.3) as a functional ECO on the routed revision B layout, whose stages stay
as they are. The RTL change is a patch (``eco/rev_c/rtl.patch``) that make
applies to a copy of ``rtl/``. That copy is synthesized with the script and
constraints of revision B, and ``REL_MIN`` is kept off the inferred clock
gates, so that its load-enable multiplexer stands in the netlist.

The change touches the registers below. Each new register takes its clock
from a leaf that exists, and no clock buffer or gate is added, moved or
resized.

=============================  =====  =======  ===========================================
Register                       Bits   Kind     Clock
=============================  =====  =======  ===========================================
``u_regs.cfg_rel_min``         4      new      ``clk_reg`` leaf of a register-block flop
``u_frame.rel_min``            4      new      leaf of the shadow copy's clock gates
``u_filter.line_rel_min``      4      new      leaf of the line copy's clock gate
``u_filter.u_boost``           5      changed  as before
``.block_weight``
``u_regs.s_axi_rdata[3:0]``    4      changed  as before
``u_regs.s_axi_bresp``         2      changed  as before
``u_regs.s_axi_rresp``         2      changed  as before
=============================  =====  =======  ===========================================

The ECO stage (``make eco-c``) copies the fan-in cone of each listed
register from the new netlist into the database, from its data input back
to registers and input ports, whose port buffers stand in for them. Register
names match between the two, while gate and net names do not. A new
register is made as the scan flop of its cell and joins the clock leaf and
scan enable net of the nearest register that shares its clock in the new
netlist. Gates that drive nothing afterwards are removed, until none is
left.

A new register joins the region that the floorplan gives registers of its
name, and a cone cell the region of every register that it feeds, so the
cones of the register block stand inside its fence beside its flops. The
cones take each input port through a buffer of their own beside the
port's buffer, which keeps the load of the paths that the port already
drives. Each new cell starts at the middle of the placed cells on its
nets, with wide nets such as the resets left out, and only new cells are
then legalized into free sites, with every cell of revision B locked. The new
``clk_reg`` flops join the ``clk_reg`` part of chain 6, ahead of its lockup
latch, and each group of new ``clk_pix`` flops a ``clk_pix`` chain, after
the flop whose clock leaf it shares. Chains 6, 7 and 8 then hold 743, 744
and 743 flops, and the other chains keep 739 or 740, all within 1 % of the
mean of 740. The nets whose pins changed are routed again incrementally,
with the notch blocked 0.2 um wider than the die's outline, since the
finish stage of revision A left it open. Two repair rounds may then add cells and size new ones,
but move no cell, touch no clock cell and pad only the ends that miss the
hold margin. Fill goes for the edit and comes back at the end.

The change's limits are those of the requirements' ECO rules, with its own
tighter goals: at most 1 % of revision B's 54,843 standard cells (548) may be
added, and as many moved, while the plan moves none. The frozen-design check
of sign-off holds the clock tree, the pins, their order and the outline to
revision B, with the twelve new registers as the only new clock sinks. The
equivalence check proves the layout's netlist equal to the synthesized
revision C netlist, clock gates as enables.

The picture below shows revision C, with the new cells and the nets that
the ECO routed again selected. Besides the cones, these include the clock
leaves, scan enable nets and reset net that the new flops joined.

.. image:: images/mcif_eco_c.png
   :width: 100%

11 Revision D
=============

Revision D carries the function of revision C, laid out anew from the
synthesized revision C netlist with revision B's pins, pin order, outline
and die area, and with the floorplan of section 2 as its start. Revision
C's layout is that of revision A with two ECOs on top, and its records show
hold repair of 8,756 cells, 16 % of the routed cells, and no spare cells
(Run 13: Hold, Leakage and Clock Power of Revision C). Revision D removes
the causes of the hold padding, moves cells with setup slack to RVT and
adds spare cells. It uses the flow of revisions A to C with the variant
``flow/variant_d.tcl`` (``FLOW_VARIANT=d``), whose settings and steps apply
to revision D alone, and builds in ``build/rev_d`` (``make layout-d``).

11.1 Causes and Fixes
---------------------

The table below gives each cause that the analysis of revision C found and
the change of revision D.

=================================  =============================================
Cause                              Change in revision D
=================================  =============================================
Scan hops cross clock leaves       The chains are stitched again once the tree
(skew, 2,993 of 3,008 padded       stands, leaf by leaf within each chain's
hops)                              stripe (``flow/scan_leaves.tcl``)
Four SRAMs clocked 22 to 60 ps     Each SRAM's clock buffer moves to the tree
after their write registers        feed whose estimated arrival at the SRAM
                                   comes nearest to 20 ps ahead of the
                                   registers' mean (``flow/sram_clocks.tcl``)
Padding on estimated wires, past   Hold is repaired once, on the routed and
the need                           extracted layout after the move to RVT, with
                                   a 3 ps margin against the 1 to 2 ps by
                                   which the flow reads hold at FF better
                                   than sign-off
Buffers as delay                   Hold repair takes the kit's delay cells
                                   HB1xp67 to HB4xp67, and plain buffers only
                                   for ends that a slew repair leaves short
LVT cells with setup slack         Cells move to RVT by slack on the routed
                                   layout (section 11.2)
=================================  =============================================

The ``clk_reg`` to ``clk_pix`` ends and the input ports keep their padding.
The first carry the 28 ps of hold uncertainty between the clocks, and the
second meet the budget of a port without a common clock path. The skew
between ``clk_pix`` leaves is that of the tree builder with its 30 ps bound,
as in revision C.

The SRAM clock step estimates the arrival at an SRAM as the arrival at a
feed's input plus 40 ps for the SRAM's own buffer and 0.5 ps for each um of
wire, both at SS. These figures come from the routed trials of revision D,
on which the placement's estimates read the SRAM clocks 50 to 100 ps later
than the router's wires. A feed more than 120 um from the SRAM is not
taken.

Revision C's hold cells were placed by repairs on the clock tree's and the
global route's wire estimates, which read the SRAM clocks late and padded
ends that the routed layout meets. In revision D the move to RVT slows most
short paths past their hold bar, so the one repair after it pads far fewer
ends.

11.2 Threshold Voltage
----------------------

After routing, ``flow/vt_recover.tcl`` moves LVT cells to their RVT twins,
which have the same footprint and pins, so no wire changes. A pass first
moves every cell with 200 ps of setup slack or more and takes back the moves
on paths that fall under 15 ps, the setup margin with 10 ps to spare, and
further passes at 120, 80, 50 and 30 ps time each move on its own. Hold at
FF and the slew and capacitance limits are timed again, and moves that break
them are taken back. A scene already under the hold margin may lose up to
1 ps, which the hold repair of the next stage takes up: a move's pin load
on a clock leaf shifts that leaf by a fraction of a ps, and no take-back
of a data-path move restores it. Clock tree cells, clock gates, tie cells, the lockup
latch and the spare cells stay as they are. The GDS merge of revision D
takes the RVT cells' layouts, and the fill steps its RVT fill cells.

11.3 Spare Cells
----------------

Revision D carries islands of spare cells, so that a later logic fix can be
made by a metal-only change. Every logic cell must lie within 25 um of an
island cell, measured in a straight line from the centre of the logic cell
to the centre of the nearest island cell. Taps, fill, decaps and the spares
themselves are not counted.

Islands
~~~~~~~

The islands are placed in the global placement stage, after the scan chains
are stitched and before the placement is legalized. Candidate sites lie on
a 4.32 um grid over row pairs, at least 2.16 um from the ends of a row
piece and clear of taps, macro halos, placement blockages and the cut-away
quarter of the die. An island that falls inside a register region joins its
group, and one that would cross a region's edge is not used. The sites are
chosen from a hexagonal pattern, with more islands added where rows near
logic or pins are still out of reach. Each island is locked in place, so
the detailed placer legalizes the logic around it and no later stage moves
it.

In revision D the step places 47 islands of 14 cells, 658 cells and
69.9 um2 in all, which is 1.4 % of the 48,500 standard cells of the
finished layout, taps aside. The six macro channels, the west band and the
channel between the macro rows each need islands of their own, which takes
the count above 1 %. In the finished layout the farthest logic cell lies
22.95 um from an island cell (``make check-d-spares``).

The table below lists the cells of one island, row 1 being the lower of
its two rows. Instances are named
``spare_<island>_<kind>`` and each tie net after its tie cell with ``_low`` added. The
libraries hold no multiplexer, so the AO22 serves as one with the island's
inverter on its select (``Y = A1 A2 + B1 B2`` with ``A2 = S`` and
``B2 = !S``).

=========  ========================  ======  ====  ==================================
Kind       Cell                      Inputs  Row   Use
=========  ========================  ======  ====  ==================================
flop       ``SDFHx1_ASAP7_75t_L``    3       1     Register, clocked by ``clk_pix``
mux        ``AO22x1_ASAP7_75t_L``    4       1     Multiplexer with ``inv``
inv        ``INVx1_ASAP7_75t_L``     1       1     Inverter or multiplexer select
buf        ``BUFx2_ASAP7_75t_L``     1       1     Buffer
nand2      ``NAND2x1_ASAP7_75t_L``   2       2     NAND
nor2       ``NOR2x1_ASAP7_75t_L``    2       2     NOR
aoi21      ``AOI21x1_ASAP7_75t_L``   3       2     AND-OR-invert
aoi22      ``AOI22x1_ASAP7_75t_L``   4       2     AND-OR-invert
oai21      ``OAI21x1_ASAP7_75t_L``   3       2     OR-AND-invert
oai22      ``OAI22x1_ASAP7_75t_L``   4       2     OR-AND-invert
tie0..3    ``TIELOx1_ASAP7_75t_L``   0       1, 2  Low level for 4 to 8 inputs each
=========  ========================  ======  ====  ==================================

Every input of an island is tied low and every output is left open. The
flop's clock pin is on the ``clk_pix`` port net when the island is placed,
so the tree builder clocks it as an ordinary sink. Islands inside the
register block, where the ``clk_reg`` leaves lie, have their flop on
``clk_reg`` instead. Its D, SI and SE inputs
are tied low, and it is in no scan chain. All other island cells, the ties
and the tie nets are marked dont_touch, so that no repair resizes or
removes them. The flops are not, because a dont_touch flop stops the tree
builder.

Metal-Only Changes
~~~~~~~~~~~~~~~~~~

A change uses the island nearest to the logic that it alters. The spare
list, which the flow writes from the final layout of each revision, gives
every island cell with its place and checks the distance rule. Each input
that the change uses is first taken off its tie, which only needs the tie
net's wire to be cut. The other inputs of that tie stay low. New
connections to inputs and outputs are drawn on M2 to M4, down through V1
to the cell pins, so the base layers and M1 stay as they are.

A net of the layout that the change touches keeps its wire as far as it
still serves. Where a pin leaves a net, only the branches of the net's
wire that led to that pin alone are cut, back to the nearest point that
still joins two pins. Where a pin joins a net, the net keeps its whole
wire and the router draws the new branch from it. Only the change's new
nets are routed from nothing. Routing a touched net again from nothing is
not a metal-only method: the first trial of revision E's metal-only change
did so, and one net whose wire crossed the register block on M5 to M7
changed those masks although the change never needed them (Run 16:
Revision E Signed Off).

The island cells give more functions than their names. An AOI or OAI cell
with two inputs on one net is a NOR or a NAND, and the AO22 with both
inputs of a pair on one net is an AND-OR. The spare flop has only QN, so
it holds the register's own value at D and its readers take the inverse
from QN, as every flop of the layout does.

A spare flop is already on a leaf net of its clock. A function in the
``clk_reg`` domain takes the flop of an island in the register block, which
is on ``clk_reg``. Elsewhere a flop's clock pin can be moved by metal to a
``clk_reg`` leaf net only where one lies near, and the hold and skew of that
leaf must then be timed again.

A spare flop is in no scan chain. A change can leave it unscanned, in
which case it is listed as such in the test description. It can instead
join a chain by breaking one hop by metal, with QN of the previous flop
going to the spare's SI and the spare's QN going to the next flop's SI.
That hop must then be timed again for hold in the shift mode. The flop's
SE stays tied low while it is unscanned, and is joined by metal to the
nearest leaf net of the ``scan_en`` tree, one whose wire stays on M4 or
below, when it joins a chain. A hop on the spare's own clock leaf is
taken where one lies near, so that the shift hold does not meet the skew
between leaves.

After a change the timing of both modes is run again at both corners, and
the spare list is written again from the changed layout.

12 Revision E
=============

Revision E adds ``INFO.REVISION`` and ``STATUS.REL_LOW`` (functional
specification, section 8.1) to revision D's function. Its patched RTL is
synthesized as revision D's is and laid out anew with revision D's
floorplan, pins, flow variant (``e``, which takes revision D's settings),
stages and spare cells (``make finish-e``, ``flow/revision_e.mk``). The
sign-off configuration holds revision B's pins, their order and the outline
under ``[frozen]``, and keeps revision D's power and area goals.
``doc/mcif_e_spares.tsv`` lists its spare cells (``make spares-e``).

Up to commit cca943e revision E was made as a metal-only change on revision
D's routed layout, from 28 of its spare cells. That change connects the
spares to revision D's nets by the names that synthesis gave them, so it
fits only the revision D layout of that commit. Its stage
(``flow/eco_e.tcl``), its connection and chain lists (``eco/rev_e/``), its
record (``doc/mcif_e_eco.tsv``) and its scripts (``scripts/join_chains.py``,
``scripts/eco_record.py`` and their tests) stay in the tree, outside the
build, and run at that commit.

13 Hand-off Timing Models
=========================

Release 1.3's hand-off check compared each port of the timing models with
sign-off's timing of that port and failed in every revision: the slow
functional model of revision E gave ``s_axi_rdata[11]`` an early
clock-to-output of 730.9 ps where sign-off's early path is 655.5 ps, so
the model read that port's hold up to 59.4 ps optimistic. The figures in
this section are of revision E, functional mode, SS, unless a line says
otherwise. They were taken from the layout tool's session that writes the
model, from sign-off's timer loaded as sign-off loads it, and from the
model timed as a black box; the short path excerpts are from those
sessions.

13.1 Causes, Arc by Arc
-----------------------

Six causes account for the differences. Each was confirmed on the arc,
and the other candidates were ruled out. The fifth and sixth were traced
on revision A after the first four had been corrected.

1. The model writer leaves the on-chip variation derates off its delay
   arcs. Written with the derates at 1.0/1.0, 0.95/0.95, 1.05/1.05 and
   0.95/1.05, the clock-to-output arcs (both the early group, which the
   writer marks with an ``sdf_cond``, and the late group) and the
   ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs are the same
   number for number, while the setup and hold arcs follow the derates
   (``vi_data[4]`` hold, rise: 76.88, 70.93, 82.82 and 94.76 ps). At
   ``s_axi_rdata[11]`` the writer's own session gives an early path of
   690.92 ps with the 0.95 derate; 690.92 / 0.95 = 727.3 ps is the
   model's early arc, 727.2 ps at the slew and load of the check. The late
   path of 793.80 ps with the 1.05 derate gives 793.80 / 1.05 = 756.0 ps,
   the model's late arc of 755.9 ps. No setting of the writer derates
   these arcs. This is a fault of the layout tool and stands as a pending
   row whose reason starts with ``tool:``.
2. The models were written from the layout tool's own extraction, and the
   typical model from the slow parasitics, not from the parasitics that
   sign-off extracts. The output net of ``s_axi_rdata[11]`` has 13.52 fF
   in the layout tool's extraction and 11.01 fF in sign-off's, about 34 ps
   on that path. This is the AXI input setup difference of -33 ps and
   hold difference of +31 ps, and ``vi_data[4]``'s -23 ps setup and
   +16 ps hold.
3. The comparison's own reference: the black-box budgets ended an output
   at the mean clock arrival, while sign-off's timer takes the reference
   register's late arrival for setup and its early arrival for hold, with
   no clock reconvergence pessimism removal between them. For the
   ``u_regs.cfg_width[1]`` register of ``clk_reg`` these are 282.16 ps and
   246.57 ps; the mean arrivals of the ``.arrival`` file are 282.10 ps
   late and 246.12 ps early for ``clk_reg`` and 283.25 ps and 244.05 ps
   for ``clk_pix``, within 1.5 ps of the reference register. Inputs are
   timed the same way (``s_axi_wdata[2]`` launches at 282.16 + 760 ps and
   is captured at the early arrival).
4. The old check set the model's derate to 1.0 on the belief that every
   arc carried the derates, which held for the check arcs alone.
5. The layout tool's timer adds a delay where inputs of one gate carry
   the same signal and switch together, and sign-off's timer does not.
   On revision A's ``s_axi_awvalid`` setup path at SS (endpoint
   ``u_regs.s_axi_bvalid``), the ``AO221x2`` arc ``B1 v -> Y v`` is
   95.475 ps in both timers' delay calculation, and the writer's session
   adds 15.609 ps for inputs that switch together, so its path shows
   116.64 ps against sign-off's 100.23 ps. With the rest of the path equal
   within 2 ps, the model's setup arc at zero slew was 324.95 ps, and the
   netlist in the chip wrapper gave the same path 305.6 ps. These were
   the -22.33 ps (``s_axi_awvalid``) and -21.10 ps (``s_axi_wvalid``)
   setup differences of revisions A to C. Revisions D and E have no such
   gate on a port path that binds. The view sessions now time such inputs
   one by one, and the arc fell to 307.54 ps.
6. A model gives each input pin a lumped capacitance and is characterized
   with a ramp at the pin, while a driver at the chip drives the block's
   port net with its resistance. In revisions A to C, whose input buffers
   stand far from some pins, ``s_axi_araddr[5]`` has a 22.59 fF port net.
   With the constraints' ``BUFx4`` at the chip, sign-off's timer gives the
   driver and net 44.35 ps to the input buffer ``input3852`` (slew
   114.83 ps there), and the layout tool's timer with the same driver
   gives 18.41 + 25.87 = 44.28 ps, so both timers agree. The model's
   driver sees the lumped 22.59 fF (33.14 ps, slew 68.04 ps), and the
   model's arc adds the net's delay from a ramp at the pin (19.97 ps, slew
   134.67 ps at the buffer, which then takes 73.35 ps against 70.52 ps).
   The model's minimum path is 11.6 ps longer, so hold reads +11.95 ps
   (sign-off comparison) and +11.49 ps (chip context) optimistic at
   ``s_axi_araddr[5]``, and +11.10 ps and +10.64 ps at
   ``s_axi_awaddr[9]``, at SS in both modes. The Liberty pin cannot carry
   the net's resistance. Release 1.4 left these four port checks of
   revisions A to C outside the +10 ps bound. Commit 4473f0b corrects the
   setup and hold arcs of every input for the constraints' driver in the
   model step (integration notes, section 10.4), and the hold difference
   of ``s_axi_araddr[5]`` falls to +0.37 / -0.09 ps.

The reset inputs are bounded by ``set_max_delay`` with
``-ignore_clock_latency``. The written setup arc of ``rst_*`` is the data
path plus the library setup less the synchronizer's early clock
insertion, while sign-off's required time is the bound less the library
setup, with no latency. The old comparison subtracted the mean early
arrival instead of the synchronizer's, hence ``rst_pix_n``'s -28.5 ps in
revisions A to C. A chip that timed such a model under the block's reset
bound would see the arc about 250 ps short.

Path excerpts (run 19's layouts, sign-off parasitics and models, functional
mode, SS, in the open timer that sign-off runs: the chip wrapper of the
chip-context comparison, with a path report in place of its port loop).
Cause 1 on revision E's ``s_axi_rdata[11]``, minimum path: the final
netlist, then the model as the writer left it, then the corrected model.

.. code-block:: text

   netlist:                 255.85  255.85   clock network delay (propagated)
     ^ u_block/u_regs.s_axi_rdata[11]$_DFFE_PP_/CLK (SDFHx1_ASAP7_75t_R)
     ^ ...rdata[11]$_DFFE_PP_/QN    129.45  385.30
     v u_block/rebuffer4294/Y        87.94  473.25
     ^ u_block/rebuffer4293/Y        67.62  540.86
     v u_block/_046794_/Y            83.88  624.74
     v s_axi_rdata[11] (out)         31.93  656.67   data arrival time
                                             383.20   slack (MET)
   writer's model:  ^ u_block/clk_reg   1.01
                    v u_block/s_axi_rdata[11] (mcif)  689.32  690.33
                                             416.86   slack (MET)
   corrected model: v u_block/s_axi_rdata[11] (mcif)  654.86  655.86
                                             382.39   slack (MET)

The writer's early arc of 689.32 ps is the derated path divided by the
early derate of 0.95 (654.86 / 0.95 = 689.33). Corrected, the arc is
654.86 ps against the netlist's 655.66 ps from the block's clock pin, and
the model's hold slack moves from +33.66 ps optimistic to -0.81 ps.

Cause 6 on revision A's ``s_axi_araddr[5]``, minimum path to
``u_regs.read_index[3]``: the final netlist, then the corrected model.

.. code-block:: text

   netlist:    Cap    Slew   Delay    Time
                             278.09  278.09 v input external delay
             22.59   83.71   44.35  322.44 v s_axi_araddr[5] (in)
             21.72  110.41   70.52  392.96 v u_block/input3852/Y (BUFx2_ASAP7_75t_L)
                    125.96   20.55  413.50 v u_block/u_regs.read_index[3]$_DFF_P_/D
                             292.39  292.39   clock network delay (propagated)
                                     112.96   slack (MET)
   model:    22.59   68.04   33.14  311.23 v s_axi_araddr[5] (in)
                              1.41    1.41   clock network delay (propagated)
                            177.37  186.77   library hold time
                                     124.45   slack (MET)

The driver sees the model pin's lumped 22.59 fF (33.14 ps, slew 68.04 ps)
where the netlist's driver sees the net through its resistance; the
model's hold arc of 177.37 ps then carries the net from a ramp at the pin
and the buffer, and the model reads +11.49 ps more slack.

Ruled out: an early arc timed with a late clock arrival (the early arcs
equal the writer's early path less its derate); the clock port's driving
cell or input slew (the views are written without the boundary driving
cells, and the chip adds its own driver); the output load counted twice
(the load axis of the tables is the total load, pin capacitance included,
and matches the path's load).

13.2 The Model Step
-------------------

Each model is written for one mode and one corner in a session of its own,
from the final database and the parasitics that the revision's sign-off
run extracted. The session reads the constraints' design-wide derates
(one early and one late value) and the inputs bounded with
``-ignore_clock_latency``, and writes two models: one with the clock tree
propagated and one with ideal clocks. ``scripts/correct_model.py`` then
multiplies the delay tables of every clock-to-output arc by the early
derate in its early group and by the late derate in its late group, and
the ``min_clock_tree_path`` and ``max_clock_tree_path`` arcs by the early
and late derates, and takes the arcs of the reset inputs from the model
with ideal clocks, so that their setup arc is the data path plus the
library setup and matches a bound that ignores clock latency. The setup
and hold arcs are left as written. The corrected model carries the
block's derates on every arc, so the chip sets a derate of 1.0 on the
model cell (integration notes, section 10).

The sessions time the inputs of a gate that carry one signal one at a
time, as sign-off does (cause 5), and stop if any output path starts at
an SRAM. No such path exists in revisions A to E (every view session of
run 19), so the SRAM derates of
0.90 and 1.10 reach no arc of the model and the step applies the
design-wide derates alone. Beside each model the step writes the
constraints as a chip applies them to a model instance
(``scripts/chip_constraints.py``, integration notes, section 10).

The black-box comparison now ends an output budget at the late arrival
for setup and the early arrival for hold, as sign-off's timer does, and
leaves the reset bounds unmoved. The changed reference is seen to fail on
wrong models (``make check-handoff-probes``).

No port comparison reads the clock-tree arcs, so a model whose tree arcs
had lost their derates passed both (run 19's probes at commit 46de5be). A
third comparison (integration notes, section 10.3) sets each tree arc
beside the clock latency that sign-off's timer reports for the layout
from the clock port without its driver. On run 19's hand-off folders
(run 20) every tree arc of all five revisions agrees within 0.08 ps; on
revision A, functional mode, SS, within 0.07 ps
(``clk_pix`` rise: 136.10 / 136.06 ps earliest, 315.38 / 315.35 ps
latest; ``clk_reg`` rise: 244.17 / 244.16 ps and 310.45 / 310.42 ps), and
revision A's slow model with its tree arcs underated reads -14.99 ps
(``clk_pix`` latest) and +12.86 ps (``clk_reg`` earliest) off.

14 Revision F
=============

Revision F is the 4K144 speed grade: revision E's function with
``INFO.REVISION`` = 0x46, synthesized and laid out anew at a 701.4 ps
pixel clock (1.4256 GHz) and a 1402.8 ps register clock. It keeps revision
B's pins, pin order and outline, and starts from revision D's floorplan
and flow, spare cells included (``flow/variant_f.tcl``, ``FLOW_VARIANT=f``,
``make layout-f`` in ``build/rev_f``). Each interface keeps revision B's
share of the period (``constraints/mcif_f_func.sdc``). A stage has
676.4 ps after the setup uncertainty.

14.1 Where the Time Goes
------------------------

Synthesis at 701.4 ps gives 43,028 cells and 11,845 registers, and its own
estimate (ideal clocks, wires by fan-out, LVT only) misses by 51.7 ps in
the vector stage's scaling and by 47.7 ps in the resamplers' cross terms.
The table below gives the worst setup path of each stage after global and
detailed placement on revision D's floorplan, at SS with scan flops, clock
gates, derates and uncertainty in, clocks ideal and wires estimated
(``make paths-f-place``, ``scripts/stage_table.py``). Depth counts the
logic cells of the path, buffers and inverters aside.

=========================================  =====  ========  =================
Stage (endpoint registers)                 Depth  Slack     Class
=========================================  =====  ========  =================
Start-of-frame decode to ``mv_ready``      10     -43.8     wire
Frame state (``tail``, ``reading``)        8-10   -42.1     wire
Output markers (``delay_sof``)             8      -19.5     wire
Clock-gate enables                         7      -14.7     wire
Line store column step (``col_valid``)     7-8    -12.7     wire
Vector stage scaling (``scale_high_y``)    14     +6.3      logic depth
Boost sum (``sum7``)                       11     +8.9      logic depth
Resampler taps and cross terms             14-15  +14.0     logic depth
Line store rows (``word_later``)           4      +51.1     high fanout
Window                                     2      +188.8
Register file (``clk_reg``)                4      +239.6
=========================================  =====  ========  =================

Every one of the 23 failing endpoints starts at ``u_frame.in_sof``, the
input register of ``vi_sof``. Revision D's floorplan holds the registers of
the west ports in a 15 um band along the west edge, and this one was
placed at its top, 67 um north of its pin and about 160 um from the frame
controller it feeds. One estimated net of 55.7 ps carries the path across
the die. No SRAM path fails (the worst, a write into ``g_luma[7]``, has
86.8 ps after the tree; no path from an SRAM is among the 3000 worst of
``clk_pix``), and no stage misses by logic depth.

After the clock tree, with propagated clocks and estimated wires and
before any repair, the worst path misses by 38.8 ps (5.5 % of the period)
and 57 endpoints fail (``make paths-f-cts``). The start-of-frame paths
then pass, with the tree stage's buffering on their long net. What fails is
clock skew: the enables of the line store's clock gates, whose clock pins
lie 164 to 207 ps ahead of the launching flops (-38.8 ps), and 49
resampler, boost and vector-stage paths whose launch flops sit on gated
branches 44 to 52 ps later than their free-running capture flops (-30.8
ps at worst).

14.2 Plan
---------

The table below gives the fix chosen for each class and the report that
calls for it.

============================  ==========================================  ===============================
Class                         Fix                                         Report
============================  ==========================================  ===============================
Wire from ``in_sof``          None in the RTL or floorplan. The tree       Placed table, tree-stage table
                              stage's buffering closes it (+13.0 ps
                              before repair)
Clock skew at gated branches  Sizing and SLVT in the repair after the      Tree-stage table
                              tree, within the SLVT budget below
Logic depth                   None needed: every stage meets 676.4 ps     Placed table
                              placed, the worst by 6.3 ps
SRAM access                   None needed (writes +86.8 ps)               Tree-stage table
High fanout (row selects)     None needed (+51.1 ps)                      Placed table
============================  ==========================================  ===============================

A placement trial took the registers of ``vi_valid``, ``vi_sof`` and
``vi_eol`` out of the west band, since they feed the frame controller
alone and have 325 ps inside the block after their 351 ps budget. The
frame controller's paths then passed placement with 46.4 ps, but the
controller moved east, and its selects of the line store rows
(``word_later``, fan-out 34) missed by 150.3 ps at 120 endpoints. The band
was kept as revision D has it, and the placed figure of -43.8 ps (6.2 %
of the period) stands, with the tree stage bringing the design to -37.0 ps
(5.3 %) before any timing repair.

No pipeline register is added, so the output latency stays three lines
plus 25 clocks, within the bound of 40. Repair may give SLVT to at most 5 %
of the instances, a fifth of the specification's 25 % (``make
check-f-vt``). The spread of the ``clk_pix`` flops' clock arrival, the
port registers of section 14.3 aside, is bounded at 60 ps at SS and 45 ps
at FF and measured by ``scripts/clock_report.tcl`` on the finished layout
(``make check-f-clocks``). The tree builder's own 30 ps
target is 4.3 % of the new period, but gated and free branches are
balanced only coarsely, and revision D's tree spread 61.4 ps at SS on the
same floorplan. At SS the bound is 8.9 % of the stage, which the
post-tree repair must absorb on gated-to-free paths. At FF it keeps the
spread under the clock-to-output of a scan flop, so that hold padding
stays with the hops that cross leaves.

The floorplan does not move, so the SRAM clock step keeps the constants
measured for revision D (a 20 ps lead, 40 ps for the buffer and 0.5 ps/um
of wire). Each SRAM's lead over the mean of its write registers must lie
between -10 and +60 ps at SS and at FF (``make sram-clocks-f
check-f-sram-leads``). The lower bound keeps every SRAM within a few delay
cells of its 50 ps input hold. The upper bound is the 20 ps target and the
step's reach of 40 ps, past which the step has taken a wrong feed.

A register stage would be added if a stage stayed more than 5 % short
after the repair that follows the tree, or if the repair needed more SLVT
than its budget. The candidates are the resampler's cross terms
(``cross_low4``, ``cross_high4``) and the vector stage's scaling
(``scale_high_y``), each one clock of latency, which would bring the
latency to 26 or 27 clocks. Neither condition arose.

The ``clk_reg`` tree is held within 10 ps of the ``clk_pix`` mean at the
tree stage by delay buffers at its root. A step of one buffer is about
24 ps at SS, so the fifth buffer left ``clk_reg`` 12.8 ps past ``clk_pix``
at the tree stage and 20.9 ps past it on the finished layout, beyond the
20 ps limit of section 6. The tree stage now takes a last buffer out again
when it overshoots by more than the shortfall it met.

14.3 Clock Tree and Repair
--------------------------

Sign-off requires the registers on the port paths to be clocked within
5 % of the period of the mean arrival, 35.07 ps at 701.4 ps. The first
layout (commit fa95a9f) failed it: the 50 registers of the west ports sit
on the last leaves of the tree, at the far end of the 15 um band, and
sign-off read ``link_data[17]`` 35.5 ps after the mean. The table below
gives the three steps that were tried at the tree stage, each judged by
sign-off or by the layout's own clock report.

=====================================  ===============  ===================================
Step at the tree stage                 Port registers   Result
=====================================  ===============  ===================================
None (first layout)                    up to +35.5 ps   Sign-off ``port_skew`` fails
Registers moved to their leaf          down to -36.1    Sign-off fails ``port_skew`` and
buffer's input net (a7ce236)           ps               the clock slew at TT (82.7 ps)
A leaf buffer of their own on that     up to +52.3 ps   Later than before (+47.5 ps), not
net (trial)                            (late arrival)   signed off
Leaf buffers sized up to BUFx12        -13.8 to         Adopted (commit 6802591)
                                       +24.2 ps
=====================================  ===============  ===================================

The port step (``flow/port_leaves.tcl``) finds the registers on the paths
of the ``vi_``, ``mv_`` and ``vo_`` ports, and sizes up the leaf buffer of
each whose estimated arrival is more than 20 ps after the mean. It sized
12 leaf buffers. The figures of the adopted step are the midpoints of the
early and late arrival in the layout's own clock report, on which sign-off
read the first layout 7.3 ps later than this report does. After routing,
the stage ``touch-f`` (``flow/clock_touch.tcl``) measures the same
registers at SS on the extracted wires and sizes up to BUFx12 the driver
of each leaf that clocks one of them more than 30 ps after the mean, where
that driver feeds the leaf alone. With the repaired vector store it sized
two drivers in the west band, whose leaves sign-off had read 35.3 ps
after the mean against the bound of 35.07 ps (Run 25: Release 1.6).

The ``clk_reg`` tree is held within 10 ps of the ``clk_pix`` mean by
delay buffers at its root. One buffer is a step of about 24 ps at SS, and
the first layout's fifth buffer left ``clk_reg`` 20.9 ps after ``clk_pix``
on the finished layout, beyond the 20 ps limit of section 6. The tree
stage now takes out a last buffer that overshoots by more than the
shortfall it met, and revision F ends 5.7 ps before ``clk_pix`` at SS
and 3.3 ps after it at FF.
Revisions A and D do not meet the condition, and their layouts are the
same bytes as before.

Revision D's move of cells with slack to RVT is left out. With it, the
layout ended at +6.8 ps and sign-off at about +2 ps of setup slack (commit
a7ce236: +2.0 ps), since the move takes every path down to the repair's
15 ps target and sign-off reads about 6 ps less than the layout tool at
this clock. Without it the repair after routing leaves +19.5 ps, at the
cost of leakage (2.45 against 2.02 mW in cells and SRAMs at SS) and of
hold cells, which the faster LVT cells need more of: 4,573 against
revision D's 1,646. A trial with the move and a 15 ps repair margin gave
+19.8 ps and 2,478 hold cells in the layout tool, but the move's own check
ended 0.6 ps under its 25 ps floor, and the trial was not signed off.

15 Revision G
=============

Revision G is revision F's function and speed grade with the clock of each
SRAM gated by its own chip enable. It is laid out anew on revision F's
outline, pins and floorplan, so a chip made for revision F takes it pin
for pin. The specification adds two goals: at most 76.0 mW at SS on the
bench workload, macro figures included, and at most 8,500 um2 of standard
cells. The project adds two bounds of its own: at most 2,500 hold cells,
and at least +5 ps of FF hold at the SRAMs' data and address pins in
sign-off.

Revision F reads 120.96 mW at sign-off, of which 95.59 mW are in the
SRAMs: 40.0 mW of fixed macro figures, 1.8 mW of leakage and 53.8 mW of
Liberty energy at the 14 clock pins, which switch on every cycle
(2 x 1.345 pJ a cycle each at 1.4256 GHz). Each macro is accessed on few
cycles, so most of that energy is spent by idle macros.

15.1 SRAM Clock Gate
--------------------

Each SRAM wrapper holds one integrated clock gate (``u_clock_gate``, the
block's clock-gate wrapper) between the wrapper's clock and the macro's
clock pin. Its enable is the registered chip enable that the line store
and the vector store already drive (``luma_bus_ce``, ``chroma_bus_ce``,
``bank_ce``). The gate's latch samples it while the clock is low, so the
macro's clock pulses in exactly the cycles in which the macro is read or
written. The table below gives the gate by mode.

==============  ================  ===================  ==============================
Mode            Gate enable       Macro ``ce_in``      Macro clock
==============  ================  ===================  ==============================
Functional      ``ce``            ``ce``               Pulses when ``ce`` is high
Scan shift      Open (``SE``)     Held low             Pulses at the shift clock
==============  ================  ===================  ==============================

In scan shift the gate's test enable is ``scan_en``, as for every clock
gate of the block, so the gate is transparent to scan like the others and
the clock checks see one structure in both modes. The array must never be
written in shift, because the chains shift arbitrary values through the
address and enable registers, and the chip enable stays held low by
``scan_en`` in the wrapper, as in revisions A to F. The macros' clock pins
then draw 14 x 2.69 pJ at 100 MHz, 3.8 mW in shift, which is less than a
tenth of the functional figure of revision F.

The macro model updates ``rd_out`` only on a clock edge. With the gate
closed the read data holds the last word read, where revision F's macro
clocked an undefined word on an idle cycle. The design reads ``rd_out``
only in the cycle after a read, through the hold registers behind
``luma_read_enable``, ``chroma_read_enable`` and ``bank_capture``, so
both give the same data path. Revision G's testbench checks that every load
of a hold register follows a read edge of its macro in the cycle before,
since a stale word would no longer be undefined. The equivalence check
compares G's netlist with G's RTL, both with the gate, and proves the gate
as an enable of the macro's clock.

15.2 Placement and Timing of the Gate
-------------------------------------

The tree stage hangs each SRAM on the register tree through a leaf of its
own (section 11.1). In revision G the gate takes that leaf's place. Before
the tree is built the gate's clock pin is taken off its net, and after it
the gate is sized to ``ICGx4``, connected to the feed of the tree buffer
nearest the SRAM and placed beside that buffer. The SRAM clock step of
section 11.1 then moves the gate to the feed whose arrival suits the
SRAM's lead, as it moved revision F's leaf buffer. The wire out to the
SRAM is driven by the gate, so it switches only with the macro's clock.

The enable is launched by a register near the mean arrival and captured at
the gate, which hangs on an upper tree buffer and is clocked about 110 ps
earlier at SS. The budget is then 701.4 ps less 25 ps of uncertainty, the
110 ps, the gate's setup (44 to 60 ps at SS) and the register's
clock-to-output (about 60 ps), which leaves about 450 ps for the wire from
the register to the gate, up to 120 um away. The same early clock meets the
enable's hold. No constraint is added, and the enable is timed as an
ordinary clock-gating check.

15.3 SRAM Clock Leads
---------------------

The clock step estimates an SRAM's arrival as the feed's arrival, a cell
delay and 0.5 ps/um of wire. Revision F used revision D's constants, a
20 ps lead and 40 ps for the buffer, which were never measured on F
(design review F6 and V8). Revision G's first layout started with the same
constants for the gate, and ``scripts/sram_gate_delays.tcl`` measured the
gate and its wire on the finished layout at SS: 61.6 ps and 0.38 ps/um
from the gate's clock pin to the SRAM. Against the feed arrivals that the
step reads at the tree stage, which come out later than the routed ones,
the finished arrivals fit 50 ps and 0.36 ps/um, and those are the step's
constants for revision G. Three gates of the first layout stood 33 um from
the feed that the step chose, since the legalizer kept them in their
module's region, and the step now takes each gate out of its region when
it moves it.

Revision F aimed each SRAM 20 ps ahead of the clock's mean and bounded its
lead against the mean of its write registers. Hold at an SRAM's inputs is
set by its earliest write register, not by the mean (F5 and V1), and on
revision F that register came 23.6 ps early at FF. Revision G's step aims
each SRAM 45 ps ahead of the earliest register that writes its data or
address at SS, found from the tree stage's timing. The macro holds its
inputs for 50 ps at every corner, and a register's clock-to-output at FF
is about 27 ps, so with a lead of about 27 ps at FF most write bits need
no delay cell. A lead of 15 ps over the earliest register (second layout)
left 560 delay cells at the write data. The check bounds the lead
of each SRAM over that register at SS and at FF, both as late arrivals.
The lower bound is -10 ps, since a macro clocked after its earliest write
register needs a delay cell on each such bit for its 50 ps input hold,
and the upper bound stays 60 ps, the step's reach.

15.4 Power Estimate
-------------------

A word holds 12 pixels. The luma store writes one word and reads six
(rows y-3 to y+2) for every 12 pixels of a line on one bus shared by its
8 macros. The chroma store writes one word and reads one for every 12
samples. The vector banks hold two vectors a word, and a vector serves an
8 x 8 block, so each output line reads one word for every 16 pixels, and
each block row of 8 lines writes one word for every 16 pixels. The table
below gives the macro clock edges per input pixel.

=========  ========  =============  ==================  ===============
Store      Macros    Edges/pixel    Derivation          Bench workload
=========  ========  =============  ==================  ===============
Luma       8         0.583          (1 + 6) / 12        0.583
Chroma     4         0.167          (1 + 1) / 12        0.167
Vectors    2         0.070          1 / 16 + 1 / 128    0.060
Total      14        0.820                              0.810
=========  ========  =============  ==================  ===============

At one pixel every clock the clock pins then draw 0.820 x 2.69 pJ x
1.4256 GHz, 3.1 mW in place of 53.8 mW, and the SRAMs 40.0 + 1.8 + 3.1 =
44.9 mW. Revision G's total is then about 120.96 - 95.59 + 44.9 = 70.3 mW,
less the power of the hold cells that the hold plan below saves, against
the goal of 76.0 mW. The bench workload has blanking and line ends, which
lower the edges per clock. Revision G's own testbench counts the edges and
prints them per pixel (``FIGURE sram_clock_edges_per_pixel``), the last
column of the table for the ``g_workload`` run. Its frames are 96 pixels
wide, so the vector banks, which read a word for every two blocks and hold
a line's first pair in a register, give 0.060; at 3840 pixels
(``g_full_width``) they give 0.069.

15.5 Hold Plan
--------------

Revision F's 4,573 hold cells are mostly on ``clk_pix`` paths between
registers (3,052 cells at 2,123 ends), with 651 at the SRAMs' write data
and 513 in the scan chains, by ``scripts/hold_classes.py`` on F's final
netlist. Its flops' clock arrivals spread by 40.4 ps at FF, more than a
scan flop's clock-to-output, so paths between flops on distant leaves need
padding, and LVT cells, faster than revision D's RVT, need more of it.
Revision F also repaired hold with both corners loaded in one session. The
table below gives revision G's stages after routing.

============  ==========  ======================================================
Stage         Corners     Work
============  ==========  ======================================================
``vt-g``      SS and FF   Cells with slack move to RVT, down to a setup floor
                          of 30 ps (the repair margin of 20 ps and 10 ps)
``hold-g``    FF only     Hold repair with delay cells, 3 ps margin, 10 ps at
                          the SRAMs' inputs
``fix-g``     SS only     Setup repair to 20 ps and the slew and load limits
``touch-g``   FF only     Hold repair to 3 ps everywhere, the SRAMs included,
                          for what the setup repair at SS left short at FF
============  ==========  ======================================================

Sign-off's setup against the layout tool's has no settled sign. Revision
F's final layout read +19.5 ps in the layout tool and +22.9 ps at
sign-off, and one trial read +6.8 and +2.0 ps. G's first layout read
+12.2 ps in the layout tool and -1.1 ps at sign-off, on a path of long
wires whose extracted loads were 4 to 11 % larger at sign-off. The repair
margin of the stages on extracted wires is therefore 20 ps, and the move
to RVT stops 10 ps above it. The tree and routing stages keep revision F's
5 ps, because the first layout's 12 ps there, on the placement's wire
estimates, gave 334.4 um2 of repair buffers against revision F's 286.0. The
hold stage loads the FF libraries alone, as sign-off times one corner at
a time, and the SS stage checks and repairs setup after it. Both corners
of the finished layout are then checked against 18 ps of setup and 3 ps of
hold (``make check-g-margins``), since sign-off read the released layout's
setup 17.1 ps under the layout tool, on a path of the same kind (a line
store hold register to a row's word register). The move to RVT rarely
reaches its floor: on the released layout it started at +24.3 ps, under
the floor, so the 20 ps of the SS stage is the bound that holds. Sign-off's
FF hold at the SRAMs' data and address pins is checked against +5 ps
(``make check-g-sram-hold``). Hold at the SRAMs gets 10 ps more than the
3 ps margin, in the hold stage alone, by a raised hold uncertainty at the
SRAMs' clock pins, set together with the clock's own setup uncertainty
because a pin's uncertainty replaces its clock's. Sign-off read revision
F's worst FF hold into an SRAM 2.9 ps under the layout tool, and G's third
layout read it 8 ps under (+2.5 ps at ``g_luma[7]``, whose clock reaches
the macro through 116 um of wire at 126 ps of slew), against a bound of
+5 ps. A trial with the stronger ``ICGx8DC`` gate and constants taken from
the kit's tables clocked three SRAMs up to 41 ps after their earliest
write register and was withdrawn, so ``ICGx4`` and the measured constants
stay. The number of hold cells must stay at or under 2,500, counted by
``scripts/hold_classes.py`` on the final netlist.

15.6 Port Register Skew
-----------------------

Sign-off requires the registers of the port paths within 5 % of the period
of the mean arrival, 35.07 ps. Sign-off read revision F's first layout
7.3 ps later than the layout's own clock report, and its final layout at
31.9 ps where the report gave 24.2 ps. Sign-off also takes its own mean
(271.9 ps at SS on revision F, against the report's 269.1 ps). The
project's check of the port registers' row in the clock reports bounds
them at 25.0 ps from the flops' mean at SS and at FF, the limit less
10 ps, and runs before sign-off.

15.7 FF Leaf Spread
-------------------

Revision F bounded the spread of the ``clk_pix`` flops' arrival at 45 ps
at FF, above the smallest clock-to-output of a scan flop there (26.8 ps
for ``SDFHx1`` LVT, falling, from its Liberty table at the smallest load
and slew), so the bound allowed hops that need padding (V3). The spread
covers all 11,662 flops, most pairs of which have no path between them,
and its hold cost is what the hold repair pads. Revision G keeps 45 ps for
the tree's balance and bounds the cost itself, by the 2,500 hold cells of
section 15.5, which are reported by class with the ``clk_pix`` to
``clk_pix`` class apart (3,052 cells on revision F). A bound below 26.8 ps
would call for a tree 1.5 times as tight as revision F's. The move to RVT
also lengthens the flops' clock-to-output before hold is repaired.

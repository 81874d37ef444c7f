..
   ===========================================================================
   r13_analysis.rst : hold cells, leakage and clock power of revision C
   ===========================================================================

=====================================================
Run 13: Hold, Leakage and Clock Power of Revision C
=====================================================

1 Run
=====

Revision C's layout holds 8,756 hold-repair cells (``hold<N>``), one in six
of its 54,951 placed cells. This run finds the ends that they serve and how
much of their delay those ends need, and it splits the power that sign-off
reported at SS by threshold voltage, unit and kind of cell. The layout is
that of run 11c (commit dc5a248), which release run 12 of commit bb13ddf
rebuilt byte for byte. It was read from ``build/eco_c`` of the working tree
at commit 94e0468, with the parasitics, power table and report of sign-off
run 11c. No layout was changed.

Three scripts do the work. ``scripts/hold_classes.py`` classifies the hold
cells from the netlist and the scan chain record and writes the ends that
they serve. The layout tool then runs ``scripts/hold_timing.tcl`` once for
each corner (SS, TT, FF) and mode (functional, shift), with one corner's
libraries and sign-off's parasitics loaded a session. A second pass of
``scripts/hold_classes.py`` joins the six tables, and
``scripts/power_breakdown.py`` splits sign-off's power table. The whole
analysis took 44 s, each timing session 3 to 7 s.

.. code-block:: text

   python3 scripts/hold_classes.py build/eco_c/mcif.v --chains build/eco_c/mcif.scan_chains.tsv \
       --ends hold_ends.tsv
   python3 scripts/hold_classes.py build/eco_c/mcif.v --chains build/eco_c/mcif.scan_chains.tsv \
       --timing hold_{func,shift}_{fast,typical,slow}.tsv \
       --power build/signoff/mcif_c/power/instances.tsv --delays hold_delays_fast.tsv --cells hold_cells.tsv
   python3 scripts/power_breakdown.py build/signoff/mcif_c/power/instances.tsv --netlist build/eco_c/mcif.v \
       --report build/signoff/mcif_c/report.json --slacks setup_slack_slow.tsv --hold-classes hold_cells.tsv

The six timing sessions give sign-off's worst slacks again. Hold comes out
at +20.1 and +4.5 ps at SS and FF in both modes, as in sign-off, and at
+11.4 ps at TT against +11.3 ps. Setup comes out at +83.5 ps at SS, and at
TT and FF it lies within 2.4 ps of sign-off's figure.

2 Classes of the Hold Cells
===========================

A hold cell belongs to the class of the timing ends that it reaches through
other hold cells, buffers and logic. The classes are the scan inputs of
flops in shift mode, the data inputs of flops and clock-gate enables by
launch and capture clock, the SRAM inputs and the ports. A register's clock
is traced from its clock pin back through tree buffers and clock gates to
``clk_pix`` or ``clk_reg``. 1,451 cells serve ends of two classes: 1,440 a
scan input and a data input, 8 a data input and SRAM write data, 3 a data
input and an SRAM enable. Each of them takes the class of the end that needs
it most at any corner. An end whose cells carry data from both clocks counts
as a crossing, whose uncertainty is the larger (6 ends). The 3,008 scan hops
with hold cells all agree with the chain record, and no output port is
served.

The table below gives each class at FF, with the scan ends in shift mode and
the rest functional, in ps. The arrival difference is the capture register's
late clock arrival minus the launch register's early one, both derated. The
need is what the path through the cells would miss without them, that is
the delay of the hold cells on the worst path through them minus its slack.
An end needs delay while its need is above 0. The cause of such an end is
skew when a tree without skew would leave it no need, and otherwise the
largest of the library hold time, the uncertainty and the OCV of the clock
paths. The scan minimum leaves out the lockup latch hop, which launches half
a shift period later.

=================  =====  =======================  =====  =====================  =====================  =========================
Class              Cells  Cells used               Ends   Arrival difference     Need                   Cause of the needing ends
                                                          min / mean / max       min / mean / max
=================  =====  =======================  =====  =====================  =====================  =========================
Scan input, shift  4,415  BUFx2 3,009,             3,008  +7.4 / +23.6 / +44.0   -21.6 / -1.0 / +29.0   skew (1,055 of 1,067)
                          BUFx4 1,406
``clk_pix`` to     1,665  BUFx2 1,184, BUFx4 481   1,708  -2.3 / +25.3 / +36.4   -159.1 / -9.2 / +10.8  skew (647 of 647)
``clk_pix``
``clk_pix`` to     2      BUFx4 2                  1      +39.2                  +0.9                   skew (1 of 1)
``clk_reg``
``clk_reg`` to     209    BUFx2 122, BUFx4 87      113    +13.3 / +23.6 / +29.4  -43.0 / -0.4 / +20.7   uncertainty (41 of 59)
``clk_pix``
SRAM write data    2,157  BUFx4 1,119, BUFx2 989,  834    -46.6 / +25.0 / +68.0  -125.1 / -3.6 / +58.9  skew (300 of 393),
                          BUFx3 35, BUFx6f 14                                                           SRAM hold time (93)
SRAM address       72     BUFx2 48, BUFx4 24       47     -9.9 / +30.5 / +63.3   -31.4 / +4.8 / +39.4   skew (24 of 24)
SRAM enables       35     BUFx2 20, BUFx4 15       12     -15.9 / +31.6 / +65.0  -45.2 / -7.5 / +20.2   skew (6 of 6)
Input ports        201    BUFx2 132, BUFx4 69      55     +14.1 / +28.4 / +33.6  -18.0 / +18.1 / +33.1  clock OCV (38 of 46)
All                8,756                           5,778
=================  =====  =======================  =====  =====================  =====================  =========================

No class holds ``clk_reg`` to ``clk_reg`` ends, and every cell is an LVT
buffer. At FF 2,243 of the 5,778 ends need some delay, at TT 1,481 and at SS
926, so FF decides every class.

3 Need of the Ends
==================

The table below breaks the need into its terms at FF, as the mean over the
ends that need delay, in ps. Skew is the tree's own arrival difference
without derates, clock OCV is what the derates add to it after the
reconvergence credit, and the data path is the clock-to-output delay with
the gates and wires of the path, the hold cells left out.

==================  =====  =====  =========  ===========  =========  =========  =====  ===============
Class               Ends   Skew   Clock OCV  Uncertainty  Hold time  Data path  Need   Need, zero skew
==================  =====  =====  =========  ===========  =========  =========  =====  ===============
Scan input, shift   1,067  12.4   10.0       8.0          6.0        -28.9      7.6    -4.8
``clk_pix`` to      647    13.1   11.1       8.0          6.2        -34.8      3.6    -9.5
``clk_pix``
``clk_reg`` to      59     9.4    15.9       28.0         4.2        -46.0      11.4   +2.1
``clk_pix``
SRAM write data     393    37.5   9.6        8.0          50.0       -74.4      30.6   -6.9
SRAM address        24     41.7   8.7        8.0          50.0       -77.5      30.9   -10.8
SRAM enables        6      42.5   10.3       8.0          50.0       -99.9      10.9   -31.6
Input ports         46     13.8   16.5       8.0          4.9        -19.6      23.5   +9.7
==================  =====  =====  =========  ===========  =========  =========  =====  ===============

Skew between clock leaves is what the scan hops need delay for. The chains hold
11,824 hops between two flops, and 5,468 of them join flops on the same
leaf. None of those has a hold cell. Every one of the 2,993 hops with hold
cells crosses from one of the 842 leaves to another, and the other 15 start
at a ``scan_in`` port. With launch and capture on one leaf, so without skew
and without OCV on a common path, 3 of the 3,008 scan ends would still need
delay, the port hops of chains 13, 14 and 15.

The SRAM ends follow the SRAM's own clock. Each SRAM takes its clock from a
twin of the tree buffer nearest to it, so the arrival depends on that
buffer's level. The table below gives each SRAM whose ends carry hold cells
at FF, in ps.

=========================  =====  ===============  ====  =======  ==========
SRAM                       Clock  Write registers  Ends  Needing  Worst need
=========================  =====  ===============  ====  =======  ==========
Chroma 0                   210.0  149.5            130   122      +54.2
Chroma 1                   213.7  149.5            130   124      +58.9
Chroma 2                   153.9  149.2            124   2        +1.8
Chroma 3                   207.1  149.5            130   118      +56.1
Luma 0                     153.6  149.5            13    0        -21.3
Luma 1                     130.9  149.5            13    0        -43.1
Luma 2                     126.5  149.5            13    0        -41.7
Luma 3                     126.8  149.5            13    0        -49.3
Luma 4                     109.5  149.5            13    0        -68.0
Luma 5                     108.6  149.5            13    0        -64.1
Luma 6                     175.8  153.8            119   55       +22.5
Luma 7                     120.5  153.6            69    0        -30.7
Vector bank 0              134.4  143.4            55    0        -5.6
Vector bank 1              150.0  143.8            58    2        +1.7
=========================  =====  ===============  ====  =======  ==========

Chroma SRAMs 0, 1 and 3 are clocked about 60 ps after their write registers
and luma SRAM 6 about 22 ps after, while luma SRAMs 1 to 5 and 7 are
clocked up to 41 ps before theirs. With 50 ps of hold time the late ones
need delay on almost every write bit, and the cells on the early ones are
all spare.

Much of the padding is spare in all classes. At FF the cells give 112.1 ns
of delay, and the ends need 16.2 ns of it. Counting each cell by the share
of its end's padding that the end needs, at the worst corner of the three,
the ends need about 1,298 of the 8,756 cells, or 2,118 with the flow's
5 ps hold margin. The logs of the layout stages show where the padding came
from. The repair after the clock tree worked on placement estimates and
placed 6,921 cells in two passes, the second for 2,983 ends under its 5 ps
margin. The repair after global routing placed 1,842 more, 1,819 of them in
one pass that raised the worst hold slack from +0.5 ps to +7.9 ps.

4 Leakage
=========

Leakage at SS, 0.63 V and 100 C, comes from sign-off's power table of run
11c and totals 2.563 mW, equal to sign-off's figure. The table below splits
it by threshold voltage.

==============  =======  ============  =====
Cells           Count    Leakage (mW)  Share
==============  =======  ============  =====
LVT             54,057   0.706         27.5 %
SLVT            894      0.053         2.0 %
RVT             0        0             0.0 %
SRAM macros     14       1.805         70.4 %
All             54,965   2.563
==============  =======  ============  =====

The SRAMs' leakage rests on their typical-only view. Among the standard
cells, SLVT holds 1.6 % of the cells and 6.9 % of their 0.758 mW.

The table below splits the power by unit. A named cell goes with the first
level of its name, and a synthesized gate without a name with the unit of
the registers that it feeds. 116 such gates feed registers of several units
and 77 only output ports. The cells that layout added have rows of their
own, and the SRAMs one row for all.

==============================  ======  ==========  ============  ==========
Unit or layout cells            Cells   Area (um2)  Leakage (mW)  Power (mW)
==============================  ======  ==========  ============  ==========
SRAM macros                     14      18,258.2    1.805         46.655
``u_filter``                    30,690  5,106.5     0.384         12.368
``u_line_store``                7,451   1,874.0     0.142         2.474
Hold cells (``hold``)           8,756   733.2       0.082         0.801
Tree buffers (``clkbuf``)       1,038   194.6       0.044         4.275
Repair buffers (``rebuffer``)   2,932   255.2       0.044         0.680
``u_vector_store``              1,264   239.1       0.020         0.128
``u_output``                    1,016   190.5       0.014         0.362
``u_frame``                     878     163.7       0.014         0.214
``u_regs``                      299     71.7        0.006         0.046
Slew buffers (``load_slew``)    157     13.8        0.004         0.019
Port buffers (``input``)        105     8.7         0.002         0.009
ECO cones (``eco_c``)           144     11.1        0.001         0.002
Other                           221     17.4        0.003         0.312
==============================  ======  ==========  ============  ==========

The other cells are the gates that feed several units or only ports, the
SRAM clock buffers (0.269 mW), the ``clk_reg`` delay buffers, the reset
synchronizers, the lockup latch and one wire buffer.

5 Clock Tree Power
==================

The clock tree counts every buffer and gate from the two clock ports to the
clock pins, 1,325 cells, with the switching power of the clock nets that
they drive. The power at the clock pins of the flops and SRAMs stays with
those cells, because the power table gives one figure per instance. The
table below gives the tree at SS, in mW. Its total equals sign-off's clock
power figure.

===================================  =====  ========  =========  =======  =====
Part                                 Cells  Internal  Switching  Leakage  Total
===================================  =====  ========  =========  =======  =====
Tree buffers (``clkbuf``)            1,038  1.874     2.357      0.044    4.275
SRAM clock buffers (``sram_clock``)  14     0.052     0.217      0.000    0.269
``clk_reg`` delay buffers            4      0.004     0.002      0.000    0.006
Clock gates                          269    0.180     0.039      0.007    0.227
All                                  1,325  2.110     2.615      0.052    4.776
===================================  =====  ========  =========  =======  =====

6 Cells by Kind
===============

The table below gives the cells by kind, with their LEF area and their power
at SS in mW. The flops include the lockup latch, and the tree buffers the
SRAM clock buffers and the ``clk_reg`` delay buffers. The repair buffers are
those that timing and slew repair added, the port buffers and the ECO's
three branch buffers, and logic holds every synthesized gate with its own
buffers, inverters and tie cells.

==============  =======  ==========  ========  =========  =======  ======
Kind            Cells    Area (um2)  Internal  Switching  Leakage  Total
==============  =======  ==========  ========  =========  =======  ======
Flops           11,841   4,316.8     8.718     1.794      0.309    10.821
Clock gates     269      70.6        0.180     0.039      0.007    0.227
Tree buffers    1,056    197.4       1.930     2.575      0.045    4.550
Hold cells      8,756    733.2       0.569     0.151      0.082    0.801
Repair buffers  3,198    278.0       0.126     0.532      0.050    0.707
Logic           29,831   3,283.7     2.195     2.122      0.266    4.583
SRAM macros     14       18,258.2    44.760    0.090      1.805    46.655
All             54,965   27,137.9    58.477    7.304      2.563    68.344
==============  =======  ==========  ========  =========  =======  ======

The instances of the table sum to 68.34 mW. Sign-off reported 108.34 mW,
40.00 mW more, which are the macro powers of the limits (3 mW for each
256 x 128 and 2 mW for each 256 x 64 SRAM) that sign-off adds to each SRAM.
The SRAMs thus stand for 86.66 mW.

7 Plan
======

The hold cells draw 0.80 mW, under 1 % of the power, so each fix below
gains cells, area and routing rather than power. The table below gives the
cells that the ends would need after each fix, counted as in section 3, and
the power of the cells that could go.

=================================================  =====  =====  =======  =======  =============
Case                                               Scan   SRAM   Others   All      Spare (mW)
=================================================  =====  =====  =======  =======  =============
Cells placed                                       4,415  2,264  2,077    8,756
Needed as the layout stands                        638    420    240      1,298    0.724
Scan hops within one clock leaf                    100    420    240      760      0.760
SRAM clocks 40 ps earlier                          638    22     240      900      0.739
SRAM clocks 60 ps earlier                          638    0      240      878      0.740
Both, SRAM clocks 40 ps earlier                    100    22     240      362      0.775
=================================================  =====  =====  =======  =======  =============

Hold repair padded far past the need. It should pad on the routed
parasitics alone, and only the ends that miss, as revision C's ECO stage
already does (Run 11: Revision C Signed Off, section 2). On this layout
that leaves about 1,300
cells at the sign-off bar or 2,100 at a 5 ps margin, and frees about
0.72 mW and 620 um2.

Scan hops need delay only because they cross clock leaves. Stitching each
chain leaf by leaf within its stripe, rather than by the 5 um bands alone,
leaves 3 of the 3,008 scan ends in need. The leaves still have to be
crossed once each, about 860 times (842 leaves and 16 chain ends) against
6,356 now, and at today's share of needed delay per crossing those would
want about 90 cells.

The late SRAMs need an earlier clock. Clocked 60 ps earlier, about level
with their write registers as luma SRAM 0 is, chroma SRAMs 0, 1 and 3 and
luma SRAM 6 would need no hold cell. Of the 423 SRAM ends that need delay
now, 4 on chroma SRAM 2 and vector bank 1 would remain, each by less than
2 ps. Moving every SRAM 40 ps earlier instead leaves 106 write data ends in
need. The move costs setup into the SRAM and hold out of it. In sign-off's
timing facts at SS, chroma SRAM 3 has 103.5 ps of setup at its inputs,
which leaves 43.5 ps before its hold cells go, and the read data of the
four SRAMs keeps at least 94 ps of hold.

The kit's delay cells give more delay a cell than the buffers that repair
used, but only HB3xp67 and HB4xp67 pay. The table below gives each cell's
delay in place at FF, with every hold cell made of that cell in turn, and
its LEF area and Liberty leakage at SS. HB cells are not offered to repair
now, because the flow bars every ``xp`` cell.

===========  ==========  ==========  ==============  ================  ================
Cell         Delay (ps)  Area (um2)  Leakage (nW)    Cells, all delay  Cells, need only
===========  ==========  ==========  ==============  ================  ================
As placed    12.9        0.073 and   12.89 and       8,713             1,257
(BUFx2,                  0.102       22.56
BUFx4)
HB1xp67      13.4        0.058       4.83            8,347             1,205
HB2xp67      20.4        0.073       3.84            5,491             792
HB3xp67      27.9        0.087       3.60            4,019             580
HB4xp67      36.0        0.102       3.50            3,111             449
BUFx2 RVT    13.7        0.073       1.89            8,174             1,180
BUFx4 RVT    18.1        0.102       3.30            6,205             895
===========  ==========  ==========  ==============  ================  ================

BUFx2 and BUFx4 give 11.6 ps and 15.1 ps on average. The 43 cells behind
the ``scan_in`` ports lie on no functional path and are left out. The
needed 16.2 ns takes 449 HB4xp67 cells of 45.8 um2 and 1.6 uW of leakage,
against about 1,257 of today's buffers.

Most LVT cells can take RVT. RVT cells are 23 to 32 % slower than LVT at SS
in the middle of their Liberty tables, so a path that turns RVT whole keeps
its setup only when its slack exceeds about 0.3 x (842 ps - slack), that is
about 200 ps. The table below gives the LVT cells whose worst setup slack at
SS exceeds each bar, leaving the clock tree out. The saving scales each
cell's reported leakage by its RVT to LVT ratio in Liberty, about 0.15.

==========  ======  ==============  ==============  ==========
Slack over  Cells   Leakage (mW)    Saving (mW)     Hold cells
==========  ======  ==============  ==============  ==========
100 ps      51,838  0.639           0.546           8,713
150 ps      47,676  0.585           0.500           8,513
200 ps      42,734  0.526           0.449           8,084
==========  ======  ==============  ==============  ==========

At 200 ps the swap takes 0.45 mW off the 2.56 mW of leakage, 59 % of the
standard cells' part. RVT hold buffers also give 18 to 20 % more delay.

The ``clk_reg`` to ``clk_pix`` ends and the input ports keep their cells.
The first need the 28 ps of uncertainty between the clocks, of which 20 ps
is the skew that the chip may add between the clock ports. The second meet
their budget's reference register without a common clock path, so the full
OCV of both arrivals counts, and only a hold budget above 0 at the ports
would remove it.

8 Not Checked
=============

The need is a first-order figure. Cells that go take their wires and loads
with them, and no layout without them was built or signed off. The delay
cells were timed at FF only, and the SRAM figures rest on typical-only
views, as all SRAM timing does. The RVT estimate takes Liberty's leakage
ratio and a uniform slowdown, so a real swap must be timed, cell by cell.
The flops' clock pin power could not be split off the power table.

..
   ===========================================================================
   r11_revision_c.rst : revision C functional ECO and its sign-off
   ===========================================================================

======================================
Run 11: Revision C Signed Off
======================================

1 Change
========

Revision C adds the ``REL_MIN`` register at 0x02C. A block vector whose
reliability is below it is filtered as if its reliability were 0, and at
its reset value 0 the output equals that of release 1.0. The RTL change is
a patch (``eco/rev_c/rtl.patch``) on a copy of the released RTL, and the
layout change is a functional ECO on the routed revision B layout
(``make eco-c``). Revisions A and B still build from ``rtl/``, and their
synthesized netlist is the same file, byte for byte, as before the change.

The ECO copies the fan-in cones of 25 register bits from the new netlist:
12 new bits (``REL_MIN``, its shadow copy and its line copy) and 13 whose
logic changed (the block weight, the read data bits [3:0] and both AXI
responses). The synthesis of the patched RTL keeps ``REL_MIN`` off the
inferred clock gates, so its load-enable multiplexer stands on an existing
``clk_reg`` leaf. The shadow and line copies hang on the leaves of the
clock gates of their neighbours, which share their enables.

2 Trials of the ECO Stage
=========================

The stage's first trials on the revision B database decided its steps. The
table below gives the figures of each, from the stage's own timing.

=====================================  ========  ========  =======  =======
Trial                                  Setup SS  Hold FF   Added    Nets
=====================================  ========  ========  =======  =======
Hold repair padding every end          +63.1     +8.1      2,402    8,909
under its 5 ps margin
Pads only ends that miss               +16.4     +5.9      194      383
(scan after the nearest flop)
Scan after the clock-leaf neighbour    +80.0     +5.8      169      352
Cones in their registers' region,      +80.0     +5.4      163      343
port branch buffers (final)
=====================================  ========  ========  =======  =======

The hold repair of the first trial found 2 ends under 0 ps, but padded
every end under its 5 ps margin and added 2,227 buffers. It now pads only
the ends that miss. In the second trial a group of new ``clk_pix`` flops
was put behind the nearest flop of any chain, an SRAM write data register,
and its scan input on that register's output took the path to four macros
115 ps below 0 before repair. Each group now follows the register whose
clock leaf it shares. Revision B's setup and hold are +80.0 ps and +5.3 ps
in the same reports.

3 Sign-off
==========

Run 11a ran ``signoff run signoff/mcif_c.toml --record`` on the layout of
commit 54e73c9 and failed in routing alone:

.. code-block:: text

   FAIL  routing      5 of 7 items passed, 965 s
         fail rules/Metal_Spacing/M4: 1 ... eco_c_net_7 and obstruction: ... at 196.274 105.132 um
         fail rules/Metal_Spacing/M5: 2 ... eco_c_net_7 and obstruction: ... at 196.269 101.644 um

The finish stage of revision A opens the notch, so the ECO's router ran an
M5 wire along the notch's edge, 42 nm from it, and its own check passed
it. The ECO now blocks the notch, 0.2 um wider than the outline, while it
routes (commit 04e8feb).

Run 11b, on the layout of 04e8feb, gave ``SIGNOFF PASS mcif_c: 29 passed``.
The hand-off check then failed on the register interface, whose model read
10.8 ps more setup slack at TT and FF than sign-off, over the 10 ps allowed.
Sign-off gave the AXI inputs 242.3 ps of setup at SS against 263.4 ps in
revision B, because the new cones hung on the port buffer of
``s_axi_awvalid`` and added 8 fF to it. The same reports showed 99 new
cells legalized up to 140 um from their start, since the register block's
fence kept its cones out. The ECO now puts each cone cell in the region of
the registers that it feeds, and gives the cones a buffer of their own at
each port (commit dc5a248).

Run 11c ran the whole sign-off with ``--record`` and 9 jobs on the layout of
commit dc5a248:

.. code-block:: text

   PASS  frozen       5 of 5 items passed, 228 s
         note: clock_tree: frozen.except allows 12 changes
   PASS  slack        36 of 36 items passed, 235 s
   PASS  routing      6 of 6 items passed, 541 s
   PASS  equiv        6 of 6 items passed, 574 s
   PASS  mutants      2 of 2 items passed, 1093 s
   PASS  drc          3 of 3 items passed, 1177 s
   PASS  goals        5 of 5 items passed, 0 s
   SIGNOFF PASS mcif_c: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The run took 20 minutes. The equivalence check proved the final netlist
equal to the synthesized revision C netlist, with the clock gates as
enables and ``scan_en`` at 0, and the RTL check matched it with the patched
RTL. The recorded figures are in ``runs/signoff.csv`` under ``mcif_c``.

The project's checks of revision C passed 7 of 7 on the same layout
(``make checks-c``): floorplan and scan 10 of 10 with the macros in revision
B's places, SLVT 1.63 %, clock gating 95.6 % of ``clk_pix`` and 62.2 % of
``clk_reg`` flops with ``REL_MIN`` left out as listed, the scan shift
simulation 1,496 edges with 0 mismatches, 12 of 12 outputs known after
reset, IR 0.82 % on VSS, and the ``clk_reg`` flops 6.5 ps (SS) and 8.4 ps
(FF) after the ``clk_pix`` mean. The hand-off check passed 2 of 2 (pins 5
of 5, timing 60 of 60), the register interface within -6.8 to +7.0 ps of
sign-off.

4 Figures
=========

The table below compares revision C (run 11c) with revision B (run 09).

=================================  ==============  ==============
Figure                             Revision B      Revision C
=================================  ==============  ==============
Setup, SS (func / shift)           +83.5 / +756.2  +83.5 / +756.2
Hold, SS / TT / FF                 +20.1 / +11.3   +20.1 / +11.3
                                   / +4.3          / +4.5
Inputs on ``clk_reg``, SS setup    +263.4          +260.1
Outputs on ``clk_reg``, SS setup   +470.2          +471.1
Cells added / removed              0 / 0           163 / 55
Cells moved / resized              0 / 0           0 / 0
Nets with changed wiring           23              404
Synthesized cells                  41,802          41,840
Registers                          11,828          11,840
Placed cells, taps aside           54,843          54,951
Wire length                        520,557 um      523,835 um
Power at SS                        108.3 mW        108.3 mW
Static drop, VSS                   0.82 %          0.82 %
Coverage, lines / branches         100 / 99.7 %    100 / 99.7 %
Mutants, all / control             96.7 / 85.0 %   96.7 / 85.0 %
=================================  ==============  ==============

The paths that the change added are timed by name below
(``make eco-c-paths``, on the run's parasitics, in ps).

====================  ========  ========  =========  =========
Path                  Launch    Capture   Setup SS   Hold FF
====================  ========  ========  =========  =========
Shadow load           clk_reg   clk_pix   +529.1     +15.1
Line copy             clk_pix   clk_pix   +592.5     +40.4
REL_MIN to the gain   clk_pix   clk_pix   +339.1     +45.9
Read-back             clk_reg   clk_reg   +1,287.2   +85.4
====================  ========  ========  =========  =========

The ECO's four remaining survivors of the mutant run are those of release
1.0 (10, 97, 103 and 108), none in the new logic. Of the 404 nets with
changed wiring, 343 are those that the ECO routed again and the rest are
neighbours that the router moved.

The frozen check held the clock tree, the pins, their order and the
outline to revision B. Its clock-tree item allowed the 12 new sinks that
``[frozen] except`` lists, and nothing else changed there.

5 Not Checked
=============

The DRC deck judged 160 of the die's 800 windows in this run; section 6
gives the further draws and the windows of the change that they reached.
The timing of the SRAMs rests on their typical-only views, so the paths
through them, the power and the drop are estimates, as in release 1.0. The
ECO stage legalized 35 new cells more than 12 rows from their start, the
farthest 89 um, since no site nearer was free. Timing was met with them
there, and they were left.

6 DRC Windows
=============

The DRC deck of sign-off judges 160 of the die's 800 windows a draw, and
the draw favours windows that hold more signal wire. The windows that the
ECO's new cells and rerouted nets touch are found from the stage's change
list (``make eco-c-drc-windows``), beside the densest crossbar windows, the
macro channel crossings and the windows of revision B's video out nets,
which revision C keeps. Besides the draw of run 11c, five draws of the DRC
check alone ran on the same layout, each with its own output folder
(``make eco-c-drc-draw SEED=2`` to ``SEED=6``). All six passed with no
marker in a judged rule. The table below gives the windows that they
judged together, 328 of the 800.

=========================  =======  =======  =========
Area                       Windows  Run 11c  Six draws
=========================  =======  =======  =========
Crossbar, densest          8        6        8
Macro channel crossings    28       17       24
Video out nets (``vo_*``)  19       1        2
Changed by the ECO         141      38       79
=========================  =======  =======  =========

The 404 nets of the change include clock leaf, reset and scan enable nets
that cross much of the north half, so the change touches 141 windows. The
windows that no draw judged are listed below by column and row, counted
in 9.81 um steps from the south-west corner.

* Changed by the ECO, 62: (4,13) (4,15) (4,16) (5,11) (6,11) (7,19) (8,15)
  (8,18) (9,12) (9,13) (9,14) (9,16) (9,17) (10,10) (10,11) (10,15)
  (10,16) (10,19) (11,11) (11,16) (12,11) (12,12) (12,13) (12,14) (12,15)
  (12,17) (12,18) (12,19) (13,15) (13,17) (13,18) (14,11) (14,13) (14,16)
  (14,17) (14,18) (15,11) (15,12) (15,16) (15,17) (15,18) (16,11) (16,13)
  (16,16) (16,17) (16,18) (16,19) (17,14) (17,16) (17,18) (18,13) (18,14)
  (18,15) (18,16) (19,12) (19,14) (19,15) (19,16) (19,17) (19,18) (21,8)
  (24,9).
* Video out nets, 17: (34,0) (34,1) (35,0) (35,1) (35,2) (36,1) (36,2)
  (37,0) (37,1) (37,2) (38,0) (38,1) (38,3) (39,0) (39,1) (39,2) (39,3).
  The south-east corner holds little signal wire besides these nets, so
  the draw seldom takes it. Window (38,2) is the only one of revision B's
  18 that a draw has reached.
* Macro channel crossings, 4: (3,9) (4,9) (12,11) (14,11).

The router's own check found no marker on the whole layout after the ECO,
and sign-off's routing check, which reads every wire, passed.

..
   ===========================================================================
   r14_revision_d.rst : revision D laid out anew and signed off
   ===========================================================================

=======================================
Run 14: Revision D Signed Off
=======================================

1 Change
========

Revision D carries revision C's function: its synthesized netlist (the
patch of revision C on the released RTL, ``build/rev_c/synth/mcif.v``), its
design description and its bench. The layout starts again from that
netlist with revision B's pins, pin order, outline and die area and the
floorplan of revision A, which no finding of the analysis asked to change.
The flow is the common one with the variant ``flow/variant_d.tcl``, run by
``flow/revision_d.mk`` in ``build/rev_d``. Its fixes answer the causes
that Run 13 (Hold, Leakage and Clock Power of Revision C) found. The scan
chains are stitched again by clock leaf once the tree stands, each SRAM
clock buffer moves to a feed that clocks the SRAM ahead of its write
registers, cells move to RVT by slack on the routed layout, and hold is
then repaired once, with the kit's delay cells and a 3 ps margin. 47
islands of 14 spare cells stand over the logic area (physical design plan,
section 11).

Revisions A, B and C build from the same stage scripts as before, which
now source a variant only when ``FLOW_VARIANT`` names one. Rebuilt from
scratch with the changed scripts, their synthesized netlists, DEFs and
final netlists are the same files, byte for byte, as those of run 12, and
their GDS files differ only in the time stamps that the GDS merge writes.

2 Trials
========

Each idea was judged on the hold cells that it left and on setup, at the
clock tree or the global route, before the next was tried. The table below
gives the trials in order, all on revision C's netlist with revision B's
pins and the same floorplan, from the flow's own timing. The first counts
the cells after the clock-tree stage, the others after global routing or
the fix stage as named.

=============================================  ==========  =========  =====  ==================
Trial                                          Stage       Hold       Setup  Finding
                                                           cells      SS
=============================================  ==========  =========  =====  ==================
Flow of revision A unchanged                   tree        5,956      +2.5   SRAM 2,291, scan
                                                                             2,233
Delay cells, SRAM clock 40 ps early from a     tree        4,784      +28.2  SRAM class to 733;
buffer far off                                                               241 pins over slew
Twin buffer at the SRAM pin, 60 ps early       tree        4,382      +10.3  SRAM class to 211
and scan stitched by leaf                      tree        2,037      +28.6  scan class to 277
with the spare islands                         global      3,651      +9.6   SRAM clocks late
                                               route                         on routed wires
Lead of 80 ps sought within 40 um              global      4,833      +15.6  six SRAMs still
                                               route                         late
Nearest tree buffer, as revision C             global      3,888      +18.8  
Hold repair left out after the tree            global      3,707      +18.8  
                                               route
Slew repair after hold repair, nearest         fix         4,849      +24.8  0 pins over a
buffer                                                                       limit
Feed chosen by estimated arrival               fix         3,840      +35.8  SRAM class 990
Hold repaired only after the move to RVT       fix         1,176      +14.2  
Final (spare flops on clk_reg, notch margin)   finish      1,646      +14.6  
=============================================  ==========  =========  =====  ==================

The SRAM clock lead judged on the placement's wires did not survive
routing. On the global route of the trial with an 80 ps lead, six SRAMs
were clocked up to 141 ps after their registers, since the placement's
estimate reads long clock wires far slower than the router's. The feed is
now chosen by an estimate of the arrival at the SRAM's pin, calibrated on
the routed trials (section 5). The largest single gain came from the order
of the last steps: with hold repaired before the move to RVT, the slower
RVT cells left the earlier padding spare, while repaired after it, only
the ends that RVT leaves short take a cell.

3 Sign-off
==========

Run 14 ran ``signoff run -j 8 signoff/mcif_d.toml --record`` on the layout
of commit fa03c97 (17 minutes). The verdict was ``SIGNOFF PASS mcif_d: 29
passed``, with antenna (no rules in the kit), rebuilt, levels, faults and
record not applicable. The frozen check held revision B's pins, pin order
and outline, and the goals passed: power 105.8 mW against 107.0 mW and
cell area 8,265.3 um2 against 8,700 um2. The DEF that sign-off read is the
same file, byte for byte, when the layout is built with 4 threads instead
of 8.

The table below compares revision D with revision C, from sign-off's
figures of runs 14 and 11c and from ``make analysis-d`` and
``make analysis-c`` on their power tables and parasitics.

====================================  ==================  ==================
Figure                                Revision C (11c)    Revision D (14)
====================================  ==================  ==================
Hold cells                            8,756               1,646
Scan inputs in shift mode             4,415               278
``clk_pix`` to ``clk_pix``            1,665               995
``clk_reg`` to ``clk_pix``            209                 122
``clk_pix`` to ``clk_reg``            2                   1
SRAM write data                       2,157               172
SRAM address and enables              107                 18
Input ports                           201                 60
Power at SS (mW)                      108.34              105.80
Of it internal, switching (mW)        58.48, 7.30         56.70, 7.11
Clock tree power (mW)                 4.78                4.79
Leakage at SS (mW)                    2.563               1.991
Of it standard cells (mW)             0.758               0.186
Cell area, taps aside (um2)           8,879.66            8,265.27
Of it spare cells (um2)               0                   69.90
Routed cells, taps aside              54,951              48,500
Of them spare cells                   0                   658
Cells in LVT, RVT, SLVT               54,057, 0, 894      6,486, 41,690, 324
Setup at SS, TT, FF (ps)              +83.5, +214.9,      +9.4, +156.8,
                                      +262.4              +225.7
Hold at SS, TT, FF (ps)               +20.1, +11.3, +4.5  +28.5, +12.4, +2.8
Scan shift setup SS, hold FF (ps)     +756.2, +4.5        +746.0, +2.8
Wire length (um)                      523,835             505,120
Vias                                  542,790             521,460
Static IR drop, worst rail            0.82 %              0.99 %
====================================  ==================  ==================

Setup at SS fell from +83.5 to +9.4 ps because the move to RVT spends the
slack down to its 15 ps target in the flow's timing, which sign-off reads
5 ps worse. Leakage at SS is 77.7 % of revision C's, since the SRAMs' own
1.805 mW stays. The standard cells leak 24.5 % of what they leaked in
revision C.

4 Goals
=======

The table below gives each goal of revision D with its figure.

====================================  ============  ===========  =========
Goal                                  Bar           Revision D   Verdict
====================================  ============  ===========  =========
``power_mw`` (sign-off goal)          107.0 mW      105.80 mW    pass
``cell_area_um2`` with spares         8,700 um2     8,265.27     pass
(sign-off goal)
Hold cells, half of revision C's      4,378         1,646        pass
(``make check-d-recovery``)
Leakage at SS, 60 % of revision C's   1.538 mW      1.991 mW     miss
(``make check-d-recovery``)
====================================  ============  ===========  =========

The leakage goal cannot be met by any layout of these SRAMs. Their typical
view leaks 1.805 mW, 70.4 % of revision C's total, so the goal would hold
only if the standard cells leaked less than nothing. Three steps were taken
at the standard cells, each measured: the move to RVT in passes from 200 to
30 ps of slack, the moves from SLVT to LVT, and the hold repair after the
move, which left a fifth of the hold cells. Together they took the
standard cells from 0.758 to 0.186 mW. The cells left in LVT (6,486, 0.092 mW)
are the clock tree cells, clock gates, tie cells and spare cells, the hold
cells placed after the move, and cells on paths with under 15 ps of
slack. The goal stays open with the best figure of
1.991 mW.

5 Checks and Timing
===================

The project's checks of revision D ran on the layout of run 14 with its
sign-off reports, with the results below.

=========================  ===================================================  =======
Check                      Result                                               Verdict
=========================  ===================================================  =======
``check-d-floorplan``      10 of 10, macros in revision B's places, 16 chains   pass
                           of 740 flops, 47 spare flops outside them
``check-d-vt``             SLVT 0.67 % of 48,500 cells                          pass
``check-d-cg``             ``clk_pix`` 95.6 %, ``clk_reg`` 62.2 % behind        pass
                           gates, spares and ``REL_MIN`` left out
``check-d-scan``           1,488 shift edges, 0 mismatches                      pass
``check-d-reset``          every register known after reset                     pass
``check-d-ir``             VSS 0.99 %, VDD 0.62 % at worst, limit 3 %           pass
``check-d-clocks``         means +0.0 ps (SS) and +6.4 ps (FF) apart            pass
``check-d-spares``         farthest logic cell 22.95 um from an island          pass
``check-d-recovery``       1,646 hold cells; leakage 1.991 mW over 1.538 mW     fail
``check-handoff-d``        pins 5 of 5; timing 59 of 60                         fail
=========================  ===================================================  =======

The hand-off check fails at one group. The slow functional model of
revision D gives ``mv_valid`` +28.6 ps of setup, where the check's
reference from sign-off gives the vector ports +120.4 ps, 92 ps beyond the
check's -20 ps. The model is right. The flow's own flat timing of the
final layout at SS gives the path from ``mv_valid`` to the ``mv_ready``
register +27.9 ps, through gates that the move to RVT slowed. Sign-off's
timing facts keep only the worst path of each register, and at that
register the worst path starts at the reset synchronizer (+21.5 ps), so
the ``mv_valid`` path is missing from the facts that the check reads. In
revision C the same path had +127.6 ps and was the register's worst. The
check stays failed, since its reference cannot show such a path.

The worst slack of each clock group of revision D is given below in ps
(``make d-clock-groups``, run 14).

=====================  =====================  ========  =======  ========  =======
Launch                 Capture                Setup SS  Hold SS  Setup FF  Hold FF
=====================  =====================  ========  =======  ========  =======
``clk_pix``            ``clk_pix``            +9.4      +28.5    +363.6    +2.8
``clk_reg``            ``clk_reg``            +706.9    +50.4    +760.1    +14.9
``clk_pix``            ``clk_reg``            +427.9    +109.4   +625.7    +27.5
``clk_reg``            ``clk_pix``            +76.3     +76.5    +450.0    +21.4
inputs                 ``clk_pix``            +128.4    +31.6    +225.7    +9.5
inputs                 ``clk_reg``            +167.9    +28.9    +528.6    +4.9
``clk_pix``            outputs                +120.4    +118.0   +282.6    +55.9
``clk_reg``            outputs                +304.7    +203.3   +620.3    +92.0
=====================  =====================  ========  =======  ========  =======

Each SRAM is clocked ahead of the registers that write it, as the table
below gives in ps from ``make sram-clocks-d`` on the final layout's
extraction: the clock arrival at the SRAM's pin and its lead over the mean
late arrival at its write registers.

====================  =======  ========  =======  ========
SRAM                  SS       SS lead   FF       FF lead
====================  =======  ========  =======  ========
Chroma 0              255.9    +33.7     152.9    +12.1
Chroma 1              257.0    +32.6     153.7    +11.3
Chroma 2              264.8    +24.9     161.4    +3.3
Chroma 3              267.4    +22.2     164.3    +0.2
Luma 0                244.8    +42.4     143.2    +21.0
Luma 1                247.3    +39.9     146.1    +18.1
Luma 2                245.9    +41.2     144.7    +19.5
Luma 3                249.1    +38.1     145.3    +18.6
Luma 4                253.3    +33.2     149.6    +14.3
Luma 5                251.0    +35.6     146.3    +17.8
Luma 6                263.5    +22.8     159.7    +4.0
Luma 7                242.7    +43.8     156.7    +7.2
Vector bank 0         237.4    +55.9     141.6    +25.8
Vector bank 1         234.3    +59.0     148.8    +18.6
====================  =======  ========  =======  ========

The same report on revision C's layout, with its own extraction, gives
chroma SRAMs 0, 1 and 3 clocked 48 to 52 ps after their write registers at
SS.

Of the 1,646 hold cells, ``make analysis-d`` finds that the ends need about
27 at sign-off's bar, counted as in Run 13. Before its hold repair, the fix
stage read hold at SS as -20.6 ps in the flow's session, which loads both
corners and both modes at once, while sign-off, one corner at a time,
reads the ends of ``clk_pix`` at SS to need no cell. The flow thus pads
ends for misses that sign-off does not see. Repairing hold from timing of
one corner a session would remove most of the remaining cells.

6 DRC Windows
=============

Sign-off's DRC deck judges 160 of the die's 800 windows a draw. Besides the
draw of run 14, five draws with seeds 2 to 6 ran on the same layout, each
into its own folder (``make d-drc-draw SEED=N``), and all passed with no
marker. The draw of seed 3 read the GDS while a rebuild with 4 threads
wrote it again, with the same content but for the GDS merge's time stamps.
``make d-drc-windows`` gives what the six draws judged, 325 of the 800
windows, in the table below.

============================  =======  ======  =================================
Area                          Windows  Judged  Not judged (column, row)
============================  =======  ======  =================================
Crossbar, densest             8        8       none
Macro channel crossings       28       24      (3,9) (9,10) (12,11) (14,11)
Video out nets                17       1       (34,0) (34,1) (35,0) (35,1)
                                               (35,2) (36,1) (36,2) (37,0)
                                               (37,1) (37,2) (38,0) (38,1)
                                               (38,2) (39,0) (39,1) (39,2)
============================  =======  ======  =================================

The video out windows lie at the sparse east end of the south edge, which
the sampler, weighted to wire, seldom draws. The router's check and
sign-off's routing check, which read every wire, found nothing there.

7 Not Checked
=============

The leakage goal is open with 1.991 mW, and the hand-off check of
revision D fails at one group, for the reasons of sections 4 and 5. The
DRC windows of section 6 were not judged. Hold at FF is +2.8 ps and setup
at SS +9.4 ps, and about 1,600 hold cells serve ends that sign-off finds
to need none (section 5). The skew between ``clk_pix`` leaves stays at the
tree builder's 30 ps bound. The estimate that chooses each SRAM's clock
feed rests on constants taken from this floorplan's routed trials, and
another floorplan needs them measured again. The SRAM figures rest on
their typical-only views, as in every revision.

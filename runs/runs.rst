..
   ===========================================================================
   runs.rst : table of layout and sign-off runs
   ===========================================================================

==============
Runs of mcif
==============

Each row below is a run that decided something. Slack is setup WNS at SS
and hold at FF as the flow reports it, or sign-off's figure where the stage
is sign-off. Area is the standard-cell area without taps and fill. Overflow
counts global-route edges over capacity, and DRC counts the router's
markers. Every layout run used 8 threads. Sign-off ran 4 jobs up to run
04, 10 in runs 05 and 06, 12 in run 07, 8 in run 08, and 10 (revision A)
and 12 (revision B) in run 09, 8 in runs 10 and 12, 8 or 9 in run 11, and
8 in runs 14, 16 and 17, 3 (B, C, E) or 6 (A, D) in run 18, 8 in runs
19, 21, 22 and 24, and in run 25 6 in its record pass and 8 in its release
pass, and 6 in run 26.

====  ========  ======  ==================  ============  ========  =========  =========  ========  =====  ==========
Run   Commit    N       Stage reached       Outline (um)  WNS (ps)  TNS (ps)   Hold (ps)  Overflow  DRC    Area (um2)
====  ========  ======  ==================  ============  ========  =========  =========  ========  =====  ==========
01a   5821119   9       placement           390 x 195     +8.9      0          n/a        n/a       n/a    6,632
01b   5821119   11      placement           390 x 195     +17.6     0          n/a        n/a       n/a    7,375
01c   5821119   13      placement           390 x 195     -40.4     -120       n/a        n/a       n/a    7,862
02a   94cdfd9   9       sign-off timing     390 x 195     +82.0     0          +3.3       0         7      n/a
02b   97c6588   13      finish              390 x 195     +84.9     0          +5.8       1         1      8,710
02c   62b3374   13      finish              392.58 x      +59.2     0          +7.5       0         1      8,874
                                            196.29
03    62b3374   13      whole sign-off      392.58 x      +64.7     0          +6.2       0         1      8,874
                                            196.29
04    e554e42   13      finish              392.58 x      +36.9     0          +5.8       0         0      8,909
                                            196.29
05    4ee356b   13      whole sign-off      392.58 x      +39.3     0          +3.7       0         0      8,909
                                            196.29
06    6b8d40a   13      whole sign-off      392.58 x      +39.3     0          +3.7       0         0      8,909
                                            196.29
07    e4cfd63   13      ECO, whole          392.58 x      +39.3     0          +3.7       0         0      8,909
                        sign-off (B)        196.29
08    8418563   13      make signoff,       392.58 x      +39.3     0          +3.7       0         0      8,909
                        clean checkout      196.29
09    05acb02   13      whole sign-off,     392.58 x      +83.5     0          +4.3       0         0      8,870
                        A and B, release    196.29
10    47121e5   13      release 1.0,        392.58 x      +83.5     0          +4.3       0         0      8,870
                        clean checkout      196.29
11a   54e73c9   13      ECO, whole          392.58 x      +83.5     0          +4.8       0         3      8,881
                        sign-off (C)        196.29
11b   04e8feb   13      ECO, whole          392.58 x      +83.5     0          +4.1       0         0      8,881
                        sign-off (C)        196.29
11c   dc5a248   13      ECO, whole          392.58 x      +83.5     0          +4.5       0         0      8,880
                        sign-off (C)        196.29
12    bb13ddf   13      release 1.1,        392.58 x      +83.5     0          +4.3 (A,   0         0      8,870 (A,
                        clean checkout      196.29                             B), +4.5                     B), 8,880
                                                                               (C)                          (C)
13    94e0468   13      analysis of C       392.58 x      +83.5     0          +4.5       0         0      8,880
                                            196.29
14    fa03c97   13      layout D, whole     392.58 x      +9.4      0          +2.8       0         0      8,265
                        sign-off (D)        196.29
15    603950f   13      release 1.2,        392.58 x      +83.5     0          +4.3 (A,   0         0      8,870 (A,
                        clean checkout      196.29        (A-C),               B), +4.5                    B), 8,880
                                                          +9.4 (D)             (C), +2.8                   (C), 8,265
                                                                               (D)                         (D)
16a   9a95db6   13      metal change E,     392.58 x      +9.1      0          +2.8       0         0      8,265
                        whole sign-off (E)  196.29
16b   3bb2d2a   13      metal change E,     392.58 x      +9.1      0          +2.8       0         0      8,265
                        whole sign-off (E)  196.29
17    fd9f489   13      release 1.3,        392.58 x      +83.5     0          +4.3 (A,   0         0      8,870 (A,
                        clean checkout      196.29        (A-C),               B), +4.5                    B), 8,880
                                                          +9.4 (D)             (C), +2.8                   (C), 8,265
                                                          +9.1 (E)             (D, E)                      (D, E)
18    10fdce0   13      layouts A-E, whole  392.58 x      +83.5     0          +4.3 (A,   0         0      8,870 (A,
                        sign-off, models    196.29        (A-C),               B), +4.5                    B), 8,880
                                                          +9.4 (D)             (C), +2.8                   (C), 8,265
                                                          +9.1 (E)             (D, E)                      (D, E)
19    2f934b0   13      release 1.4,        392.58 x      +83.5     0          +4.3 (A,   0         0      8,870 (A,
                        clean checkout      196.29        (A-C),               B), +4.5                    B), 8,880
                                                          +9.4 (D)             (C), +2.8                   (C), 8,265
                                                          +9.1 (E)             (D, E)                      (D, E)
20    956a326   13      hand-off checks on  392.58 x      n/a       n/a        n/a        n/a       n/a    n/a
                        run 19's folders    196.29
21a   fa95a9f   13      F, whole sign-off   392.58 x      +10.9     0          +2.8       4         0      8,454
                                            196.29
21b   a7ce236   13      F, whole sign-off   392.58 x      +2.0      0          +5.3       n/a       0      8,424
                                            196.29
21c   6802591   13      F, whole sign-off,  392.58 x      +22.9     0          +1.1       17        0      8,608
                        recorded            196.29
22    b3ae492   13      release 1.5,        392.58 x      +83.5     0          +4.3 (A,   0         0      8,870 (A,
                        clean checkout      196.29        (A-C),               B), +4.5                    B), 8,880
                                                          +9.4 (D)             (C), +2.8                   (C), 8,265
                                                          +9.1 (E)             (D, E),                     (D, E),
                                                          +22.9                +1.1 (F)                    8,608 (F)
                                                          (F)
23    076b80a   13      hand-off checks,    392.58 x      n/a       n/a        n/a        n/a       n/a    n/a
                        corrected inputs    196.29
24e   ec71203   13      G, whole sign-off,  392.58 x      +5.6      0          +5.5       0         0      8,449
                        recorded            196.29
25    af6225a   13      release 1.6, every  392.58 x      +66.8     0          +5.2 (A,   0         0      8,856 (A,
                        revision laid out   196.29        (A-C),               B), +3.5                    B), 8,869
                        again                             +14.7                (C), +2.7                   (C), 8,320
                                                          (D),                 (D), +1.0                   (D), 8,309
                                                          +6.4 (E)             (E), +1.5                   (E), 8,572
                                                          +24.5                (F), +4.7                   (F), 8,476
                                                          (F),                 (G)                         (G)
                                                          +16.1
                                                          (G)
26    4c6a4e0   13      release 1.6.1,      392.58 x      as run    as run 25  as run 25  0         0      as run 25
                        sign-off on run     196.29        25
                        25's layouts
====  ========  ======  ==================  ============  ========  =========  =========  ========  =====  ==========

Run 01 set the tap count (Run 01: First Placement and Tap Count). Run 02
took the block through every stage (Run 02: First Routed Layouts). Run 03
is the first whole sign-off run (Run 03: First Whole Sign-off), and run 04
holds the fixes that followed it (Run 04: Grid, Clock and Routing Fixes).
Run 05 signed off revision A (Run 05: Revision A Signed Off), and run 06
repeated it with the vector link specified after frame errors (Run 06:
Vector Link After Frame Errors). Run 07 made revision B by the pin-move
ECO and signed it off (Run 07: Revision B Signed Off). Run 08 ran
``make signoff`` on a clean checkout of commit 8418563 with 8 threads. It
rebuilt both revisions to GDS in 57 minutes with the sign-off runs
included, and gave ``SIGNOFF PASS`` for ``mcif`` and ``mcif_eco``, the
record check passing against ``runs/signoff.csv``, 6 of 6 project checks
and 2 of 2 revision B checks. That checkout stood outside the project
folder, so the lock check found no locked limits to compare with and did
not apply. Run 09 balanced the scan chains with a lockup latch, placed at
a target density of 0.50, gave revision B its own port budgets and signed
off both revisions, with and without the release bars (Run 09: Balanced
Scan Chains and Both Revisions Signed Off).

Run 11 made revision C, the ``REL_MIN`` register, by a functional ECO on the
routed revision B layout and signed it off (Run 11: Revision C Signed
Off). Run 11a failed on three spacing markers of one new wire along the
notch, run 11b passed but left the AXI inputs 21 ps slower, and run 11c
on the final layout passed with the AXI inputs within 3.3 ps of revision
B. Its DRC column counts sign-off's routing markers.

Version 1.0 is commit 47121e5. Run 10 is its release run: ``make signoff``
with 8 threads and the release bars, from a fresh clone beside the locked
limits, in 60 minutes. Both revisions gave ``SIGNOFF PASS``, the record
and lock checks passed, and so did 6 of 6 project checks, 2 of 2
revision B checks and both hand-off checks (Run 10: Release 1.0).

Version 1.1 is commit bb13ddf. Run 12 is its release run: ``make signoff``
with 8 threads and the release bars, from a fresh clone beside the locked
limits, in 59 minutes. All three revisions gave ``SIGNOFF PASS``, the
record and lock checks passed, and so did 6 of 6 project checks of
revision A, 2 of 2 of revision B, 7 of 7 of revision C and 3 of 3 hand-off
checks (Run 12: Release 1.1).

Run 13 read revision C's routed layout and sign-off reports, and changed
nothing (Run 13: Hold, Leakage and Clock Power of Revision C). Run 14 laid
revision C's netlist out anew as revision D and signed it off with
``--record`` (Run 14: Revision D Signed Off). Its trials before the
sign-off are listed in that record, and its DRC column counts sign-off's
routing markers.

Version 1.2 is commit 603950f. Run 15 is its release run: ``make signoff``
with 8 threads and the release bars, from a fresh clone beside the locked
limits, in 87 minutes. All four revisions gave ``SIGNOFF PASS``, the
record and lock checks passed, and so did 6 of 6 project checks of
revision A, 2 of 2 of revision B, 7 of 7 of revision C, 8 of 9 of revision
D and 3 of 4 hand-off checks. The misses are revision D's leakage goal and
one group of its hand-off check (Run 15: Release 1.2).

Run 16 made revision E from revision D's routed layout by a metal-only
change from its spare cells and signed it off with ``--record`` (Run 16:
Revision E Signed Off). Run 16a failed the frozen check on M1 alone, whose
V1 vias sign-off counts as M1 shapes; run 16b, with M1 out of the frozen
layers, passed. The trials of the change stage are listed in that record.

Version 1.3 is commit fd9f489. Run 17 is its release run: ``make signoff``
with 8 threads and the release bars, from a fresh clone beside the locked
limits, in 140 minutes. All five revisions gave ``SIGNOFF PASS``, the
record and lock checks passed, and so did 6 of 6 project checks of
revision A, 2 of 2 of revision B, 7 of 7 of revision C, 8 of 9 of revision
D and 9 of 9 of revision E. The hand-off checks, which now compare each
port, failed in all five revisions, on the models' AXI and reset ports
(Run 17: Release 1.3).

The RTL was frozen at commit 97c6588, which set the tap count. Every later
change is in the layout stages, the constraints, the testbench or the
documents, but for the patches of revisions C and E on a copy of the RTL.

Run 18 built revisions A to E again from nothing at commit 10fdce0, signed
off each without the release bars (all ``SIGNOFF PASS``, with run 17's
wire lengths and areas), and wrote the corrected timing models from the
sign-off parasitics (Run 18: Corrected Timing Models). Its sign-off
reports give the same setup and hold slack as run 17's.

Version 1.4 is commit 2f934b0. Run 19 is its release run: ``make signoff``
with 8 threads and the release bars, from a fresh clone beside the locked
limits, in 128 minutes. All five revisions gave ``SIGNOFF PASS``, the
record and lock checks passed, and so did 6 of 6 project checks of
revision A, 2 of 2 of revision B, 7 of 7 of revision C, 8 of 9 of revision
D and 9 of 9 of revision E. The hand-off checks of revisions D and E
passed in full; those of A, B and C failed two port checks each in both
comparisons, at SS, by up to 2.0 ps beyond the hold bound. The layouts are
byte for byte those of a build of release 1.3 (Run 19: Release 1.4). An
earlier try of the release run at commit 46de5be was cut off by a machine
shutdown after three sign-off runs and is not counted.

Run 20 ran the hand-off check of each revision, with the clock-tree
comparison added at commit 956a326, and the six probes, on run 19's
hand-off folders and sign-off runs (Run 20: Clock-Tree Comparison).

Run 21 laid out and signed off revision F, the 4K144 speed grade at
701.4 ps, three times: the first layout (commit fa95a9f) and the second
(a7ce236) failed sign-off's port skew, and the third (6802591) passed with
``--record`` (Run 21: Revision F). Version 1.5 is commit b3ae492. Run 22
is its release run: ``make signoff`` with 8 threads and the release bars,
from a fresh clone beside the locked limits. All six revisions gave
``SIGNOFF PASS``, the project checks of revision D missed its leakage goal
as before and all others passed, and the layouts of revisions A to E are
byte for byte those of run 19 (Run 22: Release 1.5). Run 23 checked the
models written again with the corrected input arcs, and the parasitics
guard (Run 23: Input-Arc Correction).

Run 24 laid out revision G, revision F with gated SRAM clocks, five times:
24a and 24c failed or missed project bounds, 24b and 24d were withdrawn,
and 24e (commit ec71203's flow) gave ``SIGNOFF PASS`` with ``--record`` at
67.04 mW, 8,449.1 um2 of cells and 1,004 hold cells (Run 24: Revision G).

Run 25 is the release run of version 1.6. The vector store repair reaches
every revision, so revisions A, D, E, F and G were laid out again and B
and C made again by their ECOs, revision E now on revision D's flow in
place of its metal-only change. Five causes needed a flow change and a
layout again (revision D's RVT move guard, revision E's input buffers,
revision C's ECO slew margin, revision F's port skew and revision G's FF
hold after the setup repair); a record pass wrote the figures, and the
release pass gave ``SIGNOFF PASS`` for all seven revisions with the release
bars (Run 25: Release 1.6). Run 26 is the release run of version 1.6.1,
which corrects the functional specification alone: the whole sign-off of
every revision with the release bars on run 25's layouts gave ``SIGNOFF
PASS`` with run 25's figures (Run 26: Release 1.6.1).

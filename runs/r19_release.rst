..
   ===========================================================================
   r19_release.rst : release 1.4 run from a fresh clone
   ===========================================================================

=====================
Run 19: Release 1.4
=====================

1 Run
=====

Release 1.4 is commit 2f934b0. The run started from a fresh clone of that
commit, placed beside the locked limits as the project normally stands,
with ``build/`` linked to an empty folder, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It synthesized the released RTL and the patched copies of revisions C and
E, laid out revision A, made revisions B and C by their ECOs, laid out
revision D, made revision E from revision D's routed layout by its metal
change, ran the whole sign-off of each revision with the release bars,
wrote the timing models of each revision from the parasitics of its
sign-off run and gathered the hand-off folders, and then ran the project
checks of each revision, the hand-off checks and the reports. The run
started at 21:09 UTC on 2026-12-22 and took 128 minutes: the five
sign-off runs ended at 21:47, 22:02, 22:17, 22:39 and 22:53, and the views,
the project checks, the hand-off checks and the reports took the last 25
minutes. A build of commit fd9f489 for the layout comparison of section 4
ran beside it for 19 minutes, from 22:09. Memory was not measured. It
exited with 2, since some of the project's checks failed, as listed
below.

An earlier release run of the same code (commit 46de5be, whose later
commits add a summary script and a run record only) was cut off when its
machine shut down, after the sign-off of revisions A to C; none of its
results is used here.

2 Verdicts
==========

The lines below are from the run's log.

.. code-block:: text

   SIGNOFF PASS mcif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_e: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 6 passed, 0 failed
   revision B checks: 2 passed, 0 failed
   revision C checks: 7 passed, 0 failed
   revision D checks: 8 passed, 1 failed
   revision E checks: 9 passed, 0 failed
   hand-off checks: 2 passed, 3 failed

The lock, record and goals checks passed in each sign-off run, and the
frozen check in those of revisions B to E. The failed check of revision D
is ``check-d-recovery``, whose leakage bar of 1.538 mW no layout of these
SRAMs can meet (1.991 mW, of which the SRAM macros 1.805 mW), as in
releases 1.2 and 1.3.

3 Hand-off Checks
=================

Each revision's hand-off check ran its pins (5 checks), the signed-layout
guard, the comparison of the black-box model with sign-off's timing of the
layout (73 group checks) and the comparison of the model with the final
netlist and sign-off's parasitics in a chip wrapper (72 group checks),
each over both modes and three corners. Every view session logged
``views: no output path from the 14 SRAMs`` (30 of 30 sessions).

==========  =====  =======  ===========  ===========  ========================================
Revision    Pins   Guard    Sign-off     Chip         Ports beyond +10 / -20 ps
                            comparison   comparison
==========  =====  =======  ===========  ===========  ========================================
A           5/5    pass     71 of 73     70 of 72     ``s_axi_araddr[5]`` hold +11.95 /
                                                      +11.49 ps, ``s_axi_awaddr[9]`` hold
                                                      +11.10 / +10.64 ps (SS, both modes)
B           5/5    pass     71 of 73     70 of 72     as A
C           5/5    pass     71 of 73     70 of 72     ``s_axi_araddr[5]`` +11.79 / +11.45 ps,
                                                      ``s_axi_awaddr[9]`` +10.97 / +10.65 ps
                                                      (hold, SS, both modes)
D           5/5    pass     73 of 73     72 of 72     none
E           5/5    pass     73 of 73     72 of 72     none
==========  =====  =======  ===========  ===========  ========================================

The two figures of a port are the sign-off comparison's and the chip
comparison's. The failing ports of revisions A to C, two in each, at SS
in both modes, have one cause: the lumped input capacitance of a model pin against a driver that
sees the port net's resistance (physical design plan, section 13.1, cause
6). Their models read hold 0.6 to 2.0 ps beyond the bound, optimistic.

The worst difference of each revision, comparison and port group over
both modes and three corners, from the run's check folders by
``scripts/handoff_summary.py`` (difference = model - layout, in ps, the
port difference nearest its bound):

=========  =====  ===============  ===============  ===============  ===============  ===============
Group      Check  A                B                C                D                E
=========  =====  ===============  ===============  ===============  ===============  ===============
register   setup  -14.99 / -13.05  -14.99 / -13.05  -14.66 / -12.81  -6.71 / -6.90    -8.27 / -6.90
register   hold   +11.95 / +11.49  +11.95 / +11.49  +11.79 / +11.45  +6.95 / +6.42    +7.05 / +6.42
reset      setup  -11.94 / -11.94  -11.94 / -11.94  -12.01 / -12.01  -16.77 / -16.77  -16.77 / -16.77
video_in   both   +1.31 / +1.26    +1.31 / +1.26    +1.36 / +1.26    -2.69 / -2.69    -2.99 / -2.69
vector     both   +1.68 / +1.46    +1.68 / +1.46    +1.79 / +1.47    +1.76 / -1.67    -1.82 / -1.67
video_out  both   -2.10 / -2.29    -2.10 / -2.28    -2.11 / -2.28    -2.05 / -1.86    -1.61 / -1.86
scan       both   +1.83 / +1.63    +1.83 / +1.63    +1.94 / +1.63    +1.38 / +1.17    +1.52 / +1.17
=========  =====  ===============  ===============  ===============  ===============  ===============

Each cell gives the sign-off comparison's figure, then the chip
comparison's. For the four smaller groups a cell gives, of the setup and hold figures,
the larger in magnitude. ``runs/r19_handoff_by_corner.txt`` gives
the figure of each revision, comparison, group, check, mode and corner
(600 rows), with the port and where it lies; ``runs/r19_check_handoff.txt``
has the summary, guard and FAIL lines of the run's log. The reset group
is timed for setup alone (its hold checks are cut in both modes), and the
scan group in the shift mode alone.

4 Layouts
=========

The layouts are those of release 1.3. The 19 files of
``runs/r19_layout_checksums.txt`` (the synthesized netlists of the released
RTL and of the patches of revisions C and E, the final netlists and DEFs
of all five revisions, and the six scan-chain records) have the same
SHA-256 in this run's build folder as in a build of commit fd9f489, the
release 1.3 commit, made from nothing beside the run with 8 threads. The
GDS of each revision was compared with that build's layer by layer
(``scripts/mask_diff.py``, 44 layers): no layer differs in any of the five
revisions. The GDS files differ only in the time stamps that the merge
writes.

The sign-off figures equal those of run 17:

==================  ===========  ===========  ===========  ===========  ===========
Figure              A            B            C            D            E
==================  ===========  ===========  ===========  ===========  ===========
Setup, SS           +83.5 ps     +83.5 ps     +83.5 ps     +9.4 ps      +9.1 ps
Hold, FF            +4.3 ps      +4.3 ps      +4.5 ps      +2.8 ps      +2.8 ps
Synthesized cells   41,802       41,802       41,840       41,840       41,890
Cell area (um2)     8,869.5      8,869.5      8,879.7      8,265.3      8,265.3
Wire length (um)    520,130      520,560      523,840      505,120      506,190
Power               108.34 mW    108.34 mW    108.34 mW    105.80 mW    105.80 mW
==================  ===========  ===========  ===========  ===========  ===========

Wire lengths are sign-off's, which it gives to five figures.

5 Not Checked
=============

The DRC deck of each revision judged one draw of 160 windows in this run;
the further draws are in the earlier records. The hand-off checks of this
run do not compare the models' clock-tree arcs; that comparison was added
after the release commit and run on this run's folders (Run 20). The two
ports of revisions A to C above and revision D's leakage goal stay open.

..
   ===========================================================================
   r15_release.rst : release 1.2 run from a fresh clone
   ===========================================================================

=====================
Run 15: Release 1.2
=====================

1 Run
=====

Release 1.2 is commit 603950f. The run started from a fresh clone of that
commit, placed beside the locked limits as the project normally stands,
with ``build/`` linked to an empty folder, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It synthesized the released RTL and revision C's patched copy, laid out
revision A, made revisions B and C by their ECOs, laid out revision D from
revision C's netlist, wrote the views and hand-off folders of all four,
ran the whole sign-off of each revision with the release bars, and then
the project checks of each revision, the hand-off checks and the reports.
The run took 86 minutes (wall clock 86:33): 10 minutes to the four hand-off
folders, 19, 19, 18 and 18 minutes for the sign-off of revisions A, B, C
and D, and 3 minutes for the checks. Memory was not measured. It exited
with 2, since two of the project's checks failed, as listed below.

2 Verdicts
==========

The lines below are from the run's log.

.. code-block:: text

   SIGNOFF PASS mcif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 6 passed, 0 failed
   revision B checks: 2 passed, 0 failed
   revision C checks: 7 passed, 0 failed
   revision D checks: 8 passed, 1 failed
   hand-off checks: 3 passed, 1 failed

The lock, record and goals checks passed in each run, and the frozen check
in those of revisions B, C and D. The failed check of revision D is
``check-d-recovery``, whose leakage bar of 1.538 mW no layout of these
SRAMs can meet (1.991 mW). Its hold-cell bar passed (1,646 against 4,378).
The failed hand-off check is revision D's, at one group of 60, the setup of
``mv_valid`` in the slow functional model, whose reference from sign-off
misses the path (Run 14: Revision D Signed Off, section 5). The hand-off
checks of revisions A, B and C passed their pins 5 of 5 and timing 60 of
60.

3 Figures
=========

Every figure of the run equals that of the run that the README names for
it: run 09 for revisions A and B, run 11c for revision C and run 14 for
revision D. The table below gives the main ones.

==========================  ============  ============  ============  ============
Figure                      A             B             C             D
==========================  ============  ============  ============  ============
Setup, SS                   +83.5 ps      +83.5 ps      +83.5 ps      +9.4 ps
Hold, FF                    +4.3 ps       +4.3 ps       +4.5 ps       +2.8 ps
Synthesized cells           41,802        41,802        41,840        41,840
Cell area                   8,869.5 um2   8,869.5 um2   8,879.7 um2   8,265.3 um2
Wire length                 520,129 um    520,557 um    523,835 um    505,120 um
Power                       108.34 mW     108.34 mW     108.34 mW     105.80 mW
==========================  ============  ============  ============  ============

The layouts that the run built are the same files as those of the runs
that signed them off. The synthesized netlists of the released RTL and of
revision C's patch, the DEFs and the final netlists of revisions A, B and
C are equal, byte for byte, to those of release 1.1's run 12, and revision
D's DEF, final netlist and chain record to those of run 14. The GDS files
differ only in the time stamps that the GDS merge writes: with those
zeroed, each equals its earlier file.

4 Not Checked
=============

The DRC deck of each revision judged one draw of 160 windows. The further
draws of revision D are in the Run 14 record, section 6, those of revision
C in the Run 11 record and those of revisions A and B in the Run 09
record. The leakage goal and the hand-off group above stay open.

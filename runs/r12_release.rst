..
   ===========================================================================
   r12_release.rst : release 1.1 run from a fresh clone
   ===========================================================================

=====================
Run 12: Release 1.1
=====================

1 Run
=====

Release 1.1 is commit bb13ddf. The run started from a fresh clone of that
commit, placed beside the locked limits as the project normally stands,
with ``build/`` linked to an empty folder, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It synthesized the released RTL and revision C's patched copy, laid out
revision A, made revision B by its pin-move ECO and revision C by its
functional ECO, wrote the views and hand-off folders of all three, ran the
whole sign-off of each revision with the release bars, and then the
project checks of each revision, the hand-off checks, the clock-group
reports and the report of revision C's new paths. The run took 59 minutes
(wall clock 58:34, at most 12.0 GB in one process): 4 minutes to the three
hand-off folders, 18, 17 and 17 minutes for the sign-off of revisions A, B
and C, and 2 minutes for the checks. It exited with 0.

2 Verdicts
==========

The lines below are from the run's log.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   PASS  lock         1 of 1 items passed, 0 s
   PASS  frozen       5 of 5 items passed, 122 s
   PASS  goals        5 of 5 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcif_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   checks: 6 passed, 0 failed
   revision B checks: 2 passed, 0 failed
   revision C checks: 7 passed, 0 failed
   hand-off checks: 3 passed, 0 failed

Each hand-off check passed its pins 5 of 5 and its timing 60 of 60.

3 Figures
=========

Every figure of the run equals that of the run that the README names for
it: run 09 for revisions A and B, and run 11c for revision C. The table
below gives the main ones.

==========================  ============  ============  ============
Figure                      A             B             C
==========================  ============  ============  ============
Setup, SS                   +83.5 ps      +83.5 ps      +83.5 ps
Hold, FF                    +4.3 ps       +4.3 ps       +4.5 ps
Synthesized cells           41,802        41,802        41,840
Cell area                   8,869.5 um2   8,869.5 um2   8,879.7 um2
Wire length                 520,129 um    520,557 um    523,835 um
Power                       108.34 mW     108.34 mW     108.34 mW
==========================  ============  ============  ============

The layouts that the run built are the same files as those of the runs
that signed them off: the DEFs of revisions A and B are equal, byte for
byte, to those of release 1.0's run 10, and that of revision C to that of
run 11c. The synthesized netlist of revisions A and B is that of release
1.0, byte for byte.

The run timed revision C's new paths again (``make eco-c-paths``) and gave
the figures of run 11c: the shadow load +529.1 ps of setup at SS and
+15.1 ps of hold at FF, ``REL_MIN`` to the gain +339.1 ps and +45.9 ps.

4 Not Checked
=============

The DRC deck of revision C judged the same 160 windows as in run 11c, as
a comparison of the two runs' window files showed. The further draws of
revision C are in the Run 11 record, section 6, and those of revisions A
and B in the Run 09 record, section 6. Every other limit of runs 09 and 11
holds here too.

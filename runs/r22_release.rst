..
   ===========================================================================
   r22_release.rst : release 1.5 run from a fresh clone
   ===========================================================================

==========================
Run 22: Release 1.5
==========================

1 Run
=====

Release 1.5 is commit b3ae492. The run started from a fresh clone of that
commit, placed beside the locked limits as the project normally stands,
with ``build/`` linked to an empty folder, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It synthesized the released RTL and the patched copies of revisions C, E
and F, laid out revisions A, D and F, made revisions B, C and E by their
ECOs, ran the whole sign-off of each revision with the release bars, wrote
the timing models of each revision from the parasitics of its sign-off run
and gathered the hand-off folders, and then ran the project checks of each
revision, the hand-off checks and the reports. The run started at 03:21
UTC on 2026-12-23 and took 167 minutes: the six sign-off runs ended
at 04:00, 04:22, 04:41, 04:58, 05:15 and 05:35. A CI run of the same
commit, the hand-off checks of run 23 and the GDS comparison of section 4
ran beside it for part of the time, so the sign-off runs took longer than
in run 19. It exited with 2, since some project checks and hand-off checks failed, as
listed below.

The pre-release review of revision F (design review, V1 to V9) was made
before the run. The integrator trial of revision F's hand-off (I1 to I4)
ran alongside its first minutes, and its findings changed only the
integration notes, after the release commit.

2 Results
=========

Every revision gave ``SIGNOFF PASS`` with the release bars, the record
and lock checks included. The table below gives the sign-off figures.

==========  ===========  ==========  =========  ===========
Revision    Setup SS     Hold        Power      Cell area
            (ps)         (ps)        (mW)       (um2)
==========  ===========  ==========  =========  ===========
A           +83.5        +4.3        108.34     8,869.5
B           +83.5        +4.3        108.34     8,869.5
C           +83.5        +4.5        108.34     8,879.7
D           +9.4         +2.8        105.80     8,265.3
E           +9.1         +2.8        105.80     8,265.3
F           +22.9        +1.1        120.96     8,607.9
==========  ===========  ==========  =========  ===========

The figures of revisions A to E equal those of run 19, and those of
revision F those of run 21 (commit 6802591).

The project checks gave 6 of 6 for revision A, 2 of 2 for B, 7 of 7 for
C, 8 of 9 for D, 9 of 9 for E and 9 of 9 for F. Revision D's miss is its
leakage goal, as in every release since 1.2:

.. code-block:: text

   FAIL leakage (mW): 1.991 against at most 1.538
   revision D checks: 8 passed, 1 failed
   revision F checks: 9 passed, 0 failed

3 Hand-off
==========

The table below gives the hand-off checks: pins, the signed-layout
guard, the comparison with sign-off's timing, the clock-tree comparison
(now part of the check, added after release 1.4) and the chip-context
comparison.

========  =====  =====  ===========  =====  ===========
Revision  Pins   Guard  Sign-off     Tree   Chip
========  =====  =====  ===========  =====  ===========
A         5/5    pass   71 of 73     6/6    70 of 72
B         5/5    pass   71 of 73     6/6    70 of 72
C         5/5    pass   71 of 73     6/6    70 of 72
D         5/5    pass   73 of 73     6/6    72 of 72
E         5/5    pass   73 of 73     6/6    72 of 72
F         5/5    pass   73 of 73     6/6    72 of 72
========  =====  =====  ===========  =====  ===========

Revisions A to C fail ``s_axi_araddr[5]`` and ``s_axi_awaddr[9]`` hold at
SS in both comparisons, as in run 19 (cause 6). The run's log ends:

.. code-block:: text

   check_handoff timing: 73 passed, 0 failed
   check_handoff tree: 6 passed, 0 failed
   check_handoff chip: 72 passed, 0 failed
   hand-off checks: 3 passed, 3 failed

The models written again with the corrected input arcs pass every check
of revisions A to F (run 23).

4 Layouts of Revisions A to E
=============================

The 19 files of ``runs/r19_layout_checksums.txt`` have the same SHA-256 in
this run's build folder as in run 19's. The GDS of each of revisions A to E
was compared with run 19's layer by layer (``scripts/mask_diff.py``, 44
layers): no layer differs in any of the five.

5 Not Checked
=============

The run's models were written without the input-arc correction and its
hand-off folders without the parasitics guard, which came after the
release commit (run 23). Memory was not measured.

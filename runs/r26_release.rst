..
   ===========================================================================
   r26_release.rst : release 1.6.1 run, sign-off of the corrected documents
   ===========================================================================

==========================
Run 26: Release 1.6.1
==========================

1 Run
=====

Release 1.6.1 corrects the functional specification, section 6.2, and
changes nothing that is built or signed off. From release 1.6 (commit
2d249ed) to commit 4c6a4e0, only ``README.md`` and
``doc/specification.rst`` differ. The layouts, views and hand-off folders
are those of run 25.

The run cloned commit 4c6a4e0 into a fresh folder, linked its ``build/``
to the products of run 25, and ran the whole sign-off of each revision
with ``--release`` and 6 jobs, two revisions at a time, each into a folder
of its own (``--out``), so that run 25's sign-off folders, which the views
are written from, stayed as they were. ``signoff lock`` passed in the same
clone (96 of 96 locked files equal). The runs started at 03:45 UTC on
2026-12-24 and the last ended at 07:20, revision G being the last.

Before the runs, the sha256 of every input that run 25's seven sign-off
reports list (195 in all: RTL, bench, ``design.json``, constraints,
synthesised netlists, DEF and GDS) was taken again in the clone: all 195
are equal.

2 The Specification Correction
==============================

Section 6.2 said that ``mv_ready`` is high at the frame start edge only
if it was already high at the edge before, because the link was out of
step, a late rest was owed or a fill was still open. That is false in one
legal case. A frame whose only block row got its three words early leaves
the bank full and ``mv_ready`` low. An early ``vi_eol`` in its line 5 is
detected as a frame error at edge n; edge n + 1 samples a pixel that the
block ignores, and edge n + 2 samples the next frame's first pixel with
``vi_sof``, so the frame start edge f is n + 3. ``mv_valid`` had been low
for 200 edges, so the new frame comes back in step. ``mv_ready`` is low
as sampled at f - 1 and high as sampled at f, since it is high from edge
n + 2 on while the link is out of step (interface specification,
section 4), and a word raised for f is transferred there and taken as word
0 of block row 0. A ``vi_valid`` gap, a short blanking, a missing
``vi_eol`` or an extra line in place of the early ``vi_eol`` give the same.
With ``vi_sof`` sampled at n + 1, n + 3 or n + 4, after a complete frame
and after a frame that still owed a late rest, the old sentence held.

The design is right and the sentence changes: a word is taken at the frame
start edge only if the link was out of step, a late rest was owed or a
fill was open before that edge. The interface specification, section 5.2,
already stated the outcome for such a word, and is unchanged. No RTL,
test or layout changed.

3 Sign-off
==========

Every revision gave ``SIGNOFF PASS`` with the release bars. The figures
of each report equal those of run 25's report of the same revision, but
for the bench's run time:

========  ==========  ===============  ========================================  ========  =======  ========  =========
Revision  Config      Verdict          Not applicable                            Setup     Hold     Power     Cell
                                                                                 SS (ps)   FF (ps)  (mW)      area
                                                                                                              (um2)
========  ==========  ===============  ========================================  ========  =======  ========  =========
A         mcif        PASS, 29 passed  frozen, antenna, rebuilt, levels, faults  +66.8     +5.2     107.97    8,855.8
B         mcif_eco    PASS, 30 passed  antenna, rebuilt, levels, faults          +66.8     +5.2     107.97    8,855.8
C         mcif_c      PASS, 30 passed  antenna, rebuilt, levels, faults          +66.8     +3.5     107.97    8,868.5
D         mcif_d      PASS, 30 passed  antenna, rebuilt, levels, faults          +14.7     +2.7     105.48    8,320.1
E         mcif_e      PASS, 30 passed  antenna, rebuilt, levels, faults          +6.4      +1.0     105.87    8,309.3
F         mcif_f      PASS, 30 passed  antenna, rebuilt, levels, faults          +24.5     +1.5     121.16    8,571.9
G         mcif_g      PASS, 30 passed  antenna, rebuilt, levels, faults          +16.1     +4.7     66.69     8,475.7
========  ==========  ===============  ========================================  ========  =======  ========  =========

The mutant scores, 96.7 % of all mutants and 85.0 % of those in control
logic, are among the figures equal to run 25's. The runs' logs are not
committed; the table gives each run's last line and figures from its
report.

4 Model Writer Derates
======================

``handoff:models`` was tried again on revision A's layout of run 25, SS,
functional mode, with the parasitics of run 25's sign-off
(``scripts/writer_derates.tcl``, ``scripts/compare_model_arcs.py``), with
the layout tool of the same version as in run 25: the 162 clock-to-output
and 4 combinational arcs are the same with and without the derates, while
all 89 setup, 87 hold and 3 pulse-width and period arcs differ. The row
stays. The view step already writes each corner in a session of its own
and reads the constraints without ``set_driving_cell``.

5 Not Checked
=============

No layout, view, hand-off folder or project check was made again, since
none of their inputs changed; the hand-off checks and project checks stand
as in run 25. CI was not run by this run.

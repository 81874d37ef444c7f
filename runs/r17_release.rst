..
   ===========================================================================
   r17_release.rst : release 1.3 run from a fresh clone
   ===========================================================================

=====================
Run 17: Release 1.3
=====================

1 Run
=====

Release 1.3 is commit fd9f489. The run started from a fresh clone of that
commit, placed beside the locked limits as the project normally stands,
with ``build/`` linked to an empty folder, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It synthesized the released RTL and the patched copies of revisions C and
E, laid out revision A, made revisions B and C by their ECOs, laid out
revision D, made revision E from revision D's routed layout by its metal
change, wrote the views and hand-off folders of all five, ran the whole
sign-off of each revision with the release bars, and then the project
checks of each revision, the hand-off checks and the reports. The run took
140 minutes (wall clock 140:11): 23 minutes to the five hand-off folders,
20 to 21 minutes for the sign-off of each revision (about 102 minutes in
all), and 15 minutes for the project checks, the hand-off checks and the
reports. Three DRC draws of revision E ran beside it for its first eight
minutes. Memory was not measured. It exited with 2, since
some of the project's checks failed, as listed below.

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
   hand-off checks: 0 passed, 5 failed

The lock, record and goals checks passed in each run, and the frozen check
in those of revisions B to E. Revision E's release run has nothing open.
The failed check of revision D is ``check-d-recovery``, whose leakage bar
of 1.538 mW no layout of these SRAMs can meet (1.991 mW), as in release
1.2.

The hand-off check now compares each port of the timing models with
sign-off's own timing of that port. Every revision passes its pins (5 of
5) and its signed-layout guard, and every revision fails the port
comparison:

==========  ============  =================================================
Revision    Group checks  Worst ports beyond +10 / -20 ps
            failed
==========  ============  =================================================
A, B, C     14 of 72      AXI read data and response setup (up to +21.1 ps,
                          ``s_axi_rdata[13]``) and hold (up to +37.9 ps,
                          ``s_axi_bresp[0]``), ``rst_pix_n`` setup -28.5 ps
D, E        27 of 72      AXI hold up to +59.4 ps (``s_axi_rdata[11]``),
                          AXI setup from -34.5 to +30.7 ps, ``vi_data[4]``,
                          ``vi_eol``, ``mv_ready``, ``scan_out`` hold
==========  ============  =================================================

Compared group by group, as release 1.2 did, the groups agree within the
tolerances, the vector group of revision D included. The port failures are
of the models, not of the layouts: the slow model gives
``s_axi_rdata[11]`` an early clock-to-output of 730.9 ps where sign-off's
early path is 655.5 ps, so the model reads hold optimistic, and a model of
one clock arrival cannot follow the AXI registers' own arrivals, which
sign-off counts the budgets from. They stay listed.

3 Figures
=========

Every figure of the run equals that of the run that the README names for
it: run 09 for revisions A and B, run 11c for revision C, run 14 for
revision D and run 16b for revision E. The table below gives the main ones.

==================  ===========  ===========  ===========  ===========  ===========
Figure              A            B            C            D            E
==================  ===========  ===========  ===========  ===========  ===========
Setup, SS           +83.5 ps     +83.5 ps     +83.5 ps     +9.4 ps      +9.1 ps
Hold, FF            +4.3 ps      +4.3 ps      +4.5 ps      +2.8 ps      +2.8 ps
Synthesized cells   41,802       41,802       41,840       41,840       41,890
Cell area (um2)     8,869.5      8,869.5      8,879.7      8,265.3      8,265.3
Wire length (um)    520,129      520,557      523,835      505,120      506,191
Power               108.34 mW    108.34 mW    108.34 mW    105.80 mW    105.80 mW
==================  ===========  ===========  ===========  ===========  ===========

The layouts that the run built are the same files as those of the runs
that signed them off. The synthesized netlists of the released RTL and of
revision C's patch, and the DEFs and final netlists of revisions A, B, C
and D, and revision D's chain record, are equal, byte for byte, to those
of release 1.2's run 15; revision E's DEF is equal to that of run 16b. The
GDS files differ only in the time stamps that the GDS merge writes: an XOR
of revision D's GDS with run 15's finds no differing shape on any layer.

4 Not Checked
=============

The DRC deck of each revision judged one draw of 160 windows in this run.
The further draws of revision E are in the Run 16 record, section 6, and
those of the earlier revisions in their records. The hand-off ports and
revision D's leakage goal above stay open.

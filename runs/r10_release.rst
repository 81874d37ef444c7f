..
   ===========================================================================
   r10_release.rst : release 1.0 run from a fresh clone
   ===========================================================================

=====================
Run 10: Release 1.0
=====================

1 Run
=====

Release 1.0 is commit 47121e5. The run started from a fresh clone of that
commit, placed beside the locked limits as the project normally stands,
with ``build/`` linked to an empty folder, and ran:

.. code-block:: text

   make signoff THREADS=8 SIGNOFF_FLAGS=--release

It synthesised the RTL, laid out revision A, made revision B by its ECO,
wrote the views and hand-off folders of both, ran the whole sign-off of
each revision with the release bars, and then the project checks, the
revision B checks, the hand-off check and the clock-group reports. The
run took 60 minutes (wall clock 1:00:03, at most 9.4 GB in one process):
5 minutes to both hand-off folders, 27 minutes for the sign-off of each
revision, and a minute for the checks. It exited with 0.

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
   checks: 6 passed, 0 failed
   revision B checks: 2 passed, 0 failed
   hand-off checks: 2 passed, 0 failed

The lock check applied, as the clone stood beside the locked limits. The
record check found every main figure within 2 % of ``runs/signoff.csv``,
which run 09 wrote, and the figures are the same: setup +83.5 ps at SS,
hold +4.3 ps at FF, 41,802 synthesised cells, 8,869.5 um2 of cells, power
108.3 mW. The layout is the one of run 09.

3 Hand-off Check
================

Each revision's check passed 5 of 5 pin items (215 pins, sides, layers and
order against the pin-order file) and 60 of 60 timing items, with the
black-box models held to sign-off within +10 and -20 ps. The table below
gives the differences of the functional mode in ps (black box less
sign-off, setup and hold).

===========  =====================  =====================  =====================
Group        SS                     TT                     FF
===========  =====================  =====================  =====================
Video in     -2.14 / -1.38          -2.18 / -1.24          -1.07 / -1.27
Vector       +1.69 / -6.61          +2.80 / -5.38          +3.49 / -0.17
Video out    -3.10 / +0.93          -2.31 / +1.24          -2.16 / +1.07
Register     -16.62 / +5.22         -9.46 / +3.09          -7.48 / +1.45
===========  =====================  =====================  =====================

Revision B differs from these by at most 0.7 ps, on video out. The scan
ports are cut in the functional mode on both sides, as required, and
differ by -2.1 to +0.3 ps in shift. The register interface's setup reads
16.6 ps pessimistic at SS because sign-off counts its budget from one
register of the ``clk_reg`` tree, on another leaf than the one that flat
timing on the layout's parasitics picks, while the model carries the mean
arrival. Flat timing agrees with the model within 3 ps there.

4 Hand-off Files
================

Each of ``build/handoff/mcif_a`` and ``build/handoff/mcif_b`` holds the
files below (513 MB each) and a ``manifest.txt`` with each file's SHA-256
checksum and the stage that made it.

==========================================  ==========  ===========================
Files                                       Stage       Contents
==========================================  ==========  ===========================
``mcif.odb``, ``mcif.def``, ``mcif.gds``    finish/eco  Routed database, DEF, GDS
``mcif.v``                                  finish/eco  Final netlist
``mcif_slow.spef``, ``mcif_fast.spef``      finish/eco  Parasitics
``mcif_typical.spef``                       views       Parasitics, typical corner
``mcif_func.sdc``, ``mcif_shift.sdc``       finish/eco  Constraints of each mode
``mcif.lef``                                views       Abstract
``mcif_{slow,typical,fast}.lib``            views       Functional timing models
``mcif_shift_{slow,typical,fast}.lib``      views       Scan shift timing models
``*.arrival``                               views       Clock arrival of each model
``mcif_a.pins`` or ``mcif_b.pins``          committed   Pin order
==========================================  ==========  ===========================

5 Not Checked
=============

The items of run 09 (sections 5 and 6 of its record) stand: DRC on 160 windows a draw (227
of 800 with the second draw of run 09, and 1 of the 19 windows of the
rerouted video out nets), no device-level LVS or antenna rules in the
kit, and SRAM timing and power from typical-only views.

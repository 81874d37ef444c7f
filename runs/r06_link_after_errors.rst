..
   ===========================================================================
   r06_link_after_errors.rst : mv_ready after frame errors, whole run again
   ===========================================================================

=====================================
Run 06: Vector Link After Frame Errors
=====================================

1 Cause and Fix
===============

Mutant 23 of run 05 removed the frame abort from the guard that keeps
``mv_ready`` from falling at a predicted last word. It could lower
``mv_ready`` for one cycle four edges after a frame error. The interface
specification did not give ``mv_ready`` on those edges, so the testbench
masked four cycles after every error and could not see it.

The interface specification (section 4) now gives ``mv_ready`` high from
the second edge after the edge that detects a frame error, for as long as
the link is out of step. The case generator compares every cycle from
there on. A new frame of the ``errors`` run breaks a line while the last
four words of block row 1 are taken, which is where the mutant shows. The
RTL passed every run without a change.

2 Run
=====

The whole sign-off command ran with ``--record`` on commit 6b8d40a, whose
layout is that of run 05, with 10 parallel jobs, in 26 minutes. The
verdict was:

.. code-block:: text

   SIGNOFF PASS mcif: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

Every recorded figure equals run 05's, so ``runs/signoff.csv`` did not
change. The mutant check changed as the table shows.

====================  ===================  ===================
Figure                Run 05               Run 06
====================  ===================  ===================
Mutants, all          28 of 30 (93.3 %)    29 of 30 (96.7 %)
Mutants, control      17 of 20 (85.0 %)    17 of 20 (85.0 %)
Survivors             10, 23, 97, 103,     10, 97, 103, 108
                      108
====================  ===================  ===================

The four mutants that still survive are unobservable at the ports for the
reasons given in the record of run 05 (Run 05: Revision A Signed Off,
section 4).

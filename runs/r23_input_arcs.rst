..
   ===========================================================================
   r23_input_arcs.rst : input-arc correction and parasitics guard
   ===========================================================================

==================================
Run 23: Input-Arc Correction
==================================

1 Why
=====

Release 1.4 left two AXI inputs of revisions A to C outside the +10 ps
hold bound of the hand-off comparisons at SS (cause 6): a model pin
carries its port net as a lumped capacitance, so the chip's driver sees
the net without its resistance. Commit 4473f0b corrects the setup and hold
arcs of every input for the constraints' ``BUFx4_ASAP7_75t_R`` in the
model step (integration notes, section 10.4). Commit 076b80a adds the
parasitics to the signed-layout guard. Both came after the release commit
of version 1.5, so the release run (run 22) wrote its models without them.

2 Runs
======

The models of revisions A to E were written again with the corrected step
from the layouts and sign-off runs of release 1.4 (run 19's folders, whose
layouts are the same bytes as run 22's), and checked with the hand-off
checks of that step, before and after. Revisions A, B and F were then
checked again at commit 076b80a, with the parasitics guard, A and B on
run 19's sign-off runs and F on run 21's. The checks of revisions C, D and
E at commit 076b80a were stopped to give the release run its cores, so
for those three the figures below are those of the step alone, without the
parasitics guard.

The table below gives the results of the sign-off comparison and the
chip-context comparison.

========  ====================  ====================  ==================
Revision  Before                After                 At commit 076b80a
========  ====================  ====================  ==================
A         71 of 73, 70 of 72    73 of 73, 72 of 72    73 of 73, 72 of 72
B         71 of 73, 70 of 72    73 of 73, 72 of 72    73 of 73, 72 of 72
C         71 of 73, 70 of 72    73 of 73, 72 of 72    not run
D         73 of 73, 72 of 72    73 of 73, 72 of 72    not run
E         73 of 73, 72 of 72    73 of 73, 72 of 72    not run
F         n/a                   n/a                   73 of 73, 72 of 72
========  ====================  ====================  ==================

Pins (5 of 5), the signed-layout guard and the clock-tree comparison
(6 of 6) passed in every check. At commit 076b80a the guard read:

.. code-block:: text

   PASS signed layout: build/rev_f/finish/mcif.odb is the hand-off's, sign-off passed
        its build/rev_f/finish/mcif.def, and its parasitics are the hand-off's
   check_handoff timing: 73 passed, 0 failed

The two ports that failed moved as below, at SS in both modes (model -
layout, sign-off comparison / chip-context comparison, ps).

========  ===================  =====  ===============  ===============
Revision  Port                 Check  Before           After
========  ===================  =====  ===============  ===============
A, B      ``s_axi_araddr[5]``  hold   +11.95 / +11.49  +0.37 / -0.09
A, B      ``s_axi_awaddr[9]``  hold   +11.10 / +10.64  +0.51 / +0.05
C         ``s_axi_araddr[5]``  hold   +11.79 / +11.45  +0.26 / -0.08
C         ``s_axi_awaddr[9]``  hold   +10.97 / +10.65  +0.38 / +0.06
========  ===================  =====  ===============  ===============

The six probes of revision E (``make check-handoff-probes``, run with the
corrected step before the parasitics guard was added) still fail the
comparisons they aim at.

3 Parasitics Guard
==================

Sign-off's report lists checksums of its inputs alone, not of the
parasitics it extracts, so the guard holds each SPEF of the hand-off
manifest to the sign-off folder's own file, which must be older than the
report. A copy of revision F's hand-off folder with one byte of
``mcif_slow.spef`` changed, and its manifest written again, fails it:

.. code-block:: text

   FAIL signed layout: mcif_slow.spef of the hand-off folder is not sign-off's
        build/signoff/mcif_f/parasitics/SS.spef
   check_handoff timing: 72 passed, 1 failed

4 Not Checked
=============

The checks of revisions C, D and E at commit 076b80a were stopped, as
above. The correction is exact for the constraints' driver alone, and a
chip that drives the AXI inputs with another cell sees an error of its own
on the inputs with long port nets. The release run of version 1.5 wrote
its models without the correction.

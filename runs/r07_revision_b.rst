..
   ===========================================================================
   r07_revision_b.rst : revision B pin move and its sign-off
   ===========================================================================

===============================
Run 07: Revision B Signed Off
===============================

1 Change
========

Revision B moves the 23 video out pins from the east edge below the notch
to the east end of the south edge, in the same order, and gives video in
and video out 421 ps outside the block. The what-if timing of run 05 had
left video out 215.8 ps of slack on the revision A layout with those
budgets, so the change was planned as a pin move alone.

The ECO stage (``make eco``) read the finished layout of commit e4cfd63,
which is that of runs 05 and 06, placed the pins on M7 over the 50 um span
that the floorplan had kept free, removed the wires of their nets and
routed them again. Its report:

.. code-block:: text

   pins moved                           23
   cells added                          0
   cells moved                          0
   cells removed                        0
   pins over a limit                    0
   DRC markers                          0
   run time (s)                         29

The output inverters of the video out registers sit in the south-east
corner, within 40 um of both pin rows, so no net needed a buffer. Video out
has 211.3 ps of setup slack at SS on the revision B layout
(``make eco-ports``).

2 Sign-off
==========

The whole sign-off command ran with ``--record`` on revision B
(``signoff/mcif_eco.toml``) with 12 parallel jobs, in 21 minutes. The
verdict was:

.. code-block:: text

   SIGNOFF PASS mcif_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

The frozen check compared the layout with that of revision A:

=============  ========  ==========
Kept           Result    Changes
=============  ========  ==========
Logic          pass      0
Clock tree     pass      0
Placement      pass      0
Base layers    pass      0
Outline        pass      0
=============  ========  ==========

It counted 0 cells added, removed, resized or moved and 23 nets routed
again, so the change is 0 % of the 55,656 standard cells against the 3 %
allowed. Every other figure equals that of revision A except the wire
length, which grew by 106 um to 485,425 um. Setup slack stays +39.3 ps at
SS and hold +3.7 ps at FF, on paths away from the moved pins, and the
static drop 0.95 %. The recorded figures are in ``runs/signoff.csv`` under
``mcif_eco``.

The project's floorplan check on the revision B DEF, against
``pins/mcif_b.pins``, passed 9 of 9, and the drop by region equals that of
run 05 (``make eco-checks``).

3 Not Checked
=============

The DRC deck ran on 160 of the 800 windows, drawn by the same seed as in
run 05, and the windows need not cover the rerouted corner. Two more draws
of the DRC check alone (``--only drc --seed 2`` and ``--seed 3``) passed
too, so at most 480 of the 800 windows have been checked. The router's own
check found no marker on the whole layout after the ECO. The other limits
of run 05 (section 3) hold here too.

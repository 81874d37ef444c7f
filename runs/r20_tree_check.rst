..
   ===========================================================================
   r20_tree_check.rst : clock-tree comparison on the release 1.4 folders
   ===========================================================================

==================================
Run 20: Clock-Tree Comparison
==================================

1 Why
=====

Run 19's probes, and those made before it at commit 46de5be, showed that
neither port comparison reads the models' clock-tree arcs
(``min_clock_tree_path`` and ``max_clock_tree_path`` on ``clk_pix`` and
``clk_reg``): a model whose tree arcs had lost their derates passed both
with no port fault. Commit 956a326 adds a third comparison to each
revision's hand-off check (integration notes, section 10.3). A session of
each mode and corner in sign-off's timer, loaded as the port reference
is, but with the constraints' driving cells left out, reads the timer's
clock latency report for each clock defined on a port: the earliest and
latest register clock pin, macros and clock gates included, for each
edge. Each tree arc of the model, read at that session's port slew, must
agree within +/-10 ps, and a missing arc or an unread line fails.

2 Run
=====

At commit 956a326, with the build folder pointed at run 19's (its hand-off
folders, views and sign-off runs, read only; the check's work folders
elsewhere):

.. code-block:: text

   make BUILD=<run 19's build> check-handoff-a   (and -b, -c, -d, -e)
   make BUILD=<run 19's build> check-handoff-probes

The checks ran on 2026-12-22 from 23:00 (revision A) and 23:19 (B to E and
the probes, side by side), about 4.5 minutes a revision and 4 minutes a
probe.

3 Results
=========

==========  =====  =======  ===========  ===========  ===========  ==========================
Revision    Pins   Guard    Sign-off     Clock tree   Chip         Largest tree difference
                            comparison   (48 arcs)    comparison
==========  =====  =======  ===========  ===========  ===========  ==========================
A           5/5    pass     71 of 73     6 of 6       70 of 72     +0.07 ps, ``clk_pix`` min
                                                                   fall, SS (139.36 / 139.29)
B           5/5    pass     71 of 73     6 of 6       70 of 72     as A
C           5/5    pass     71 of 73     6 of 6       70 of 72     +0.06 ps, ``clk_pix`` min
                                                                   fall, SS
D           5/5    pass     73 of 73     6 of 6       72 of 72     +0.08 ps, ``clk_pix`` min
                                                                   fall, SS (189.87 / 189.79)
E           5/5    pass     73 of 73     6 of 6       72 of 72     as D
==========  =====  =======  ===========  ===========  ===========  ==========================

Every arc of every model agrees with the layout within 0.08 ps
(``runs/r20_tree_check.txt`` gives all 240 rows). The port reports of the
two port comparisons are line for line those of run 19 in every
revision, mode and corner, and the failing ports are the same four of
revisions A to C (``s_axi_araddr[5]``, ``s_axi_awaddr[9]``, hold at SS).
The port slew of the tree sessions is 0 ps, since no driver is set.

The six probes on revision E's folder all passed (``runs/r20_probes.txt``):

===================  ===================  ===================  ===================
Probe                Sign-off comparison  Clock tree           Chip comparison
===================  ===================  ===================  ===================
``slow-early``       438 faults, +73.86   0                    438, +74.71
``drop-port``        12, ``vo_data[3]``   0                    12, ``vo_data[3]``
``late-underated``   417, +43.48          0                    412, +42.12
``tree-underated``   0                    22, -15.45           0
``swapped-derates``  613, +41.75          48, -30.89           610, +41.45
``writer-resets``    12, +256.58          0                    12, +256.58
===================  ===================  ===================  ===================

The figures are the number of faults and the largest difference in ps.
``tree-underated`` fails the clock-tree comparison alone, which is the
comparison it aims at, on 22 of its 48 arcs: the late arcs at SS and TT
(-10.40 to -15.45 ps) and three of the four early arcs at SS (+10.07 to
+13.75 ps). At FF, where the latency is shortest, a missing derate of 5 %
stays inside the bound (-8.39 to -9.02 ps late, +6.12 to +7.65 ps early),
and ``clk_pix``'s early rise arc at SS reads +9.73 ps; a model wrong in
this way at FF alone would pass. ``swapped-derates`` fails all three
comparisons.

4 Not Checked
=============

A missing derate on the tree arcs of the fast model alone would pass,
as above. The comparison reads each tree arc at one slew, that of the layout
session's clock port (0 ps); the other points of each table are not
compared. It ran on run 19's folders after the release commit, so run
19's own hand-off checks do not include it; the next release run will.

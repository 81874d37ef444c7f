..
   ===========================================================================
   r21_revision_f.rst : layouts and sign-off runs of revision F
   ===========================================================================

==========================
Run 21: Revision F
==========================

1 Runs
======

Revision F is revision E's function at a 701.4 ps pixel clock, laid out
anew with revision D's floorplan and flow (physical design plan, section
14). Every layout used 8 threads and every sign-off run 8 jobs, from the
build folder of the development tree. The table below gives the three
layouts that were signed off.

========  =========================================  ==========  ==========  ============  =======================================
Commit    Change                                     Setup SS    Hold FF     Port skew     Sign-off
                                                     (layout /   (layout /   (sign-off)
                                                     sign-off)   sign-off)
========  =========================================  ==========  ==========  ============  =======================================
fa95a9f   Revision D's flow at 701.4 ps              +13.5 /     +4.9 /      35.5 ps       FAIL: ``clocks`` (3 of 73 port
                                                     +10.9       +2.8                      registers over 35.07 ps),
                                                                                           ``exceptions`` (reset bounds without
                                                                                           a reason), ``record``
a7ce236   Late port registers moved one buffer up    +7.9 /      +3.2 /      36.1 ps       FAIL: ``clocks`` (``link_valid``
          the tree, ``clk_reg`` balance step         +2.0        +5.3        (early)       36.1 ps before the mean, 40 clock
                                                                                           pins at 82.7 ps of slew at TT),
                                                                                           ``record``
6802591   Leaf buffers of late port registers        +19.5 /     +4.0 /      31.9 ps       ``SIGNOFF PASS``, 29 items, with
          sized up, no RVT recovery                  +22.9       +1.1                      ``--record``
========  =========================================  ==========  ==========  ============  =======================================

The last run's log ends:

.. code-block:: text

   PASS  clocks       16 of 16 items passed
   PASS  drc          3 of 3 items passed
   figures: ... cell_area_um2=8607.9 wire_length_um=5.0065e+05 power_mw=120.96
            period_ns=0.7014 setup_slack_ns=0.022887 hold_slack_ns=0.001137 ...
   SIGNOFF PASS mcif_f: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The worst setup path at SS is a logic-depth path of the vector stage's
scaling, and the worst hold path at FF a write into an SRAM, whose view
carries a 50 ps hold time:

.. code-block:: text

   Startpoint: u_filter.u_vector_stage.input_vy[9]$_DFFE_PP_
   Endpoint: u_filter.u_vector_stage.scale_low_y[6]$_DFFE_PP_
                                           0.9069   data arrival time
                                -0.0250    0.9272   clock uncertainty
                                -0.0197    0.9298   library setup time
                                           0.0229   slack (MET)

   Startpoint: u_line_store.luma_wdata[7]$_DFF_P_
   Endpoint: u_line_store.g_luma[6].u_ram.u_ram
                       0.0488    0.0131    0.2213 v .../wd_in[7] (fakeram_256x128)
                                 0.0500    0.2202   library hold time
                                           0.0011   slack (MET)

2 Cause and Fix
===============

At placement, with ideal clocks, every failing path started at the input
register of ``vi_sof``, which the west band held 160 um from its loads
(-43.8 ps). A trial that took the video-in control registers out of the
band passed those paths but moved the frame controller and failed the line
store's row selects by 150.3 ps at 120 endpoints, so the band was kept.
After the tree and the repair, timing closed with 0.5 % SLVT and no
register added.

The first layout failed sign-off's port skew. The registers of the west
ports sit on the last leaves of the tree, and three were clocked 35.5 ps
after the mean, against 35.07 ps. Moving every late port register to its
leaf buffer's input net overshot: ``link_valid`` came out 36.1 ps early,
and the flops on the trunk nets saw 82.7 ps of clock slew at TT. A leaf
buffer of their own on that net (a trial, not signed off) came out later
than before, since the trunk net had to reach it. Sizing up the 12 leaf
buffers of the late port registers to BUFx12 passed, at 31.9 ps.

The move of cells with slack to RVT took every path down to the repair's
15 ps target, and sign-off read about 6 ps less than the layout tool at
this clock, which left +2.0 ps at commit a7ce236. Revision F has no power
goal, so the move is left out. That costs leakage and hold cells (section
3). A trial with the move and a 15 ps repair margin ended 0.6 ps under the
move's own 25 ps floor and was not signed off. It would have given 2,478
hold cells in the layout tool.

The ``clk_reg`` tree ended 20.9 ps after ``clk_pix`` on the first layout,
beyond the plan's 20 ps, because a delay buffer at its root is a step of
about 24 ps. The tree stage now takes out a last buffer that overshoots
by more than the shortfall it met. Revision F ends 5.7 ps before at SS and
3.3 ps after at FF.

3 Revision F against Revision E
===============================

The table below sets the sign-off figures of revision F (commit 6802591)
beside those of revision E (run 19).

==============================  ===========  ===========
Figure                          E            F
==============================  ===========  ===========
Pixel clock (ps)                842          701.4
Setup slack SS / TT / FF (ps)   +9.1 /       +22.9 /
                                +157.3 /     +153.7 /
                                +226.2       +199.0
Hold slack SS / TT / FF (ps)    +27.2 /      +22.5 /
                                +12.4 /      +12.4 /
                                +2.8         +1.1
Port skew (ps)                  20.6         31.9
Clock skew (ps)                 64.2         55.5
Extra latency (clocks)          25           25
SLVT share of instances         0.67 %       0.55 %
Static IR drop, worst rail      0.99 %       1.16 %
Power at SS (mW)                105.80       120.96
SRAMs (mW)                      86.66        95.59
Leakage (mW)                    1.99         2.48
Clock network (mW)              4.79         5.77
Cell area (um2)                 8,265.3      8,607.9
Placed cells                    48,500       52,971
Hold cells                      1,646        4,573
Largest input port net (fF)     19.47        18.50
==============================  ===========  ===========

The hold cells are the instances of the hold repair in the final DEF.
Revision E's are revision D's. The port nets are the D_NET totals of
sign-off's SS parasitics (``scripts/port_net_caps.py``).

4 Revisions A to E
==================

The flow changes reach revisions A to E through ``flow/cts.tcl`` (the
``clk_reg`` balance). A build of every layout from nothing at commit
a7ce236, with 8 threads, matched ``runs/r19_layout_checksums.txt`` on the
18 layout files it built. Revision E's synthesized netlist, which no flow
change reaches, was not built.

5 Model Writer
==============

The ``handoff:models`` row of ``signoff/pending`` was tried again on
revision F's layout, SS, functional mode: the model written with the
constraints' derates and one written after setting every derate to 1.0
have the same clock-to-output (162 tables) and clock-tree (8 tables)
arcs, while all of their setup, hold, pulse-width and period tables
differ. The writer still leaves the derates off those arcs, and the row
stays.

6 Not Checked
=============

No power goal is set for revision F, and its power is not judged. The
placement was not timed with the first tree's latencies. The SRAM clock
step's constants were not measured again. The sign-off runs of commits
fa95a9f and a7ce236 ran without ``--record``, and their ``record`` item
failed for want of a row.

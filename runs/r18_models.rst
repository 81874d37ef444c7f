..
   ===========================================================================
   r18_models.rst : corrected timing models, development run
   ===========================================================================

==========================================
Run 18: Corrected Timing Models
==========================================

1 Run
=====

Run 18 built the layouts of revisions A to E from nothing in an empty
build folder, from commit 10fdce0's flow (the layout stages are those of
release 1.3), with 8 threads: ``make finish eco eco-c synth-e`` and the
clock reports, 10 minutes 23 seconds. It then ran the whole sign-off of
each revision without the release bars. Five sign-offs side by side at 3
threads each ran out of memory (47 GB): the sign-off processes of
revisions A and D were killed at about 8 GB each, while those of B, C and
E finished. Revisions A and D were then signed off again, two side by side
at 6 threads. All five gave ``SIGNOFF PASS``:

.. code-block:: text

   SIGNOFF PASS mcif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_c: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_d: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_e: 30 passed; not applicable: antenna, rebuilt, levels, faults

The wire lengths and cell areas equal those of run 17 (A 520,129 um,
B 520,557 um, C 523,835 um, D 505,120 um, E 506,191 um; cell area 8,869.5,
8,869.5, 8,879.7, 8,265.3 and 8,265.3 um2). Run 17's files are not kept
on this machine, so the layouts were compared with run 17 by these
figures alone, not byte for byte.

2 Revision E Hand-off
=====================

Revision E's views were written by the corrected model step from its
sign-off parasitics, and ``make check-handoff-e`` ran on them (commit
10fdce0). Pins 5 of 5 and the signed-layout guard passed; the sign-off
comparison passed 73 of 73 checks and the chip-context comparison 72 of
72, both modes and all three corners. The lines of both comparisons are
in ``runs/r18_check_handoff_e.txt``. The port differences nearest their
bounds, over both modes and the three corners:

==========  ======  ===========================  ===========================
Group       Check   Sign-off comparison          Chip-context comparison
==========  ======  ===========================  ===========================
video_in    setup   -2.99 ps ``vi_eol``          -2.69 ps ``vi_eol``
video_in    hold    +2.20 ps ``vi_eol``          +2.57 ps ``vi_eol``
vector      setup   -4.12 ps ``mv_valid``        -3.82 ps ``mv_valid``
vector      hold    +1.33 ps ``mv_data[18]``     +1.39 ps ``mv_data[18]``
video_out   setup   -1.61 ps ``vo_data[19]``     -1.86 ps ``vo_data[6]``
video_out   hold    +1.45 ps ``vo_data[7]``      +1.10 ps ``vo_data[7]``
register    setup   -8.27 ps ``s_axi_wdata[8]``  -6.90 ps ``s_axi_wdata[8]``
register    hold    +7.05 ps ``s_axi_wdata[8]``  +6.42 ps ``s_axi_wdata[8]``
scan        setup   -1.67 ps ``scan_out[4]``     +1.13 ps ``scan_in[11]``
scan        hold    +1.52 ps ``scan_out[10]``    +1.17 ps ``scan_out[10]``
reset       setup   -16.77 ps ``rst_reg_n``      -16.77 ps ``rst_reg_n``
==========  ======  ===========================  ===========================

The reset hold is cut by the constraints in both. ``rst_reg_n`` reads up
to 16.8 ps pessimistic (TT), within the -20 ps bound.

3 Revisions A to E
==================

``make check-handoff`` then ran on all five revisions
(``runs/r18_check_handoff.txt``). Every revision passed its pins and its
signed-layout guard. Revisions D and E passed both comparisons (73 of 73
and 72 of 72). Revisions A, B and C failed both on a few AXI inputs at SS
alone, in both modes, while every other group, corner and port agreed:

The table below gives the checks passed and the port differences beyond
the bounds (model minus reference, SS).

========  ==========  ==========  ===================  =========  =========
Revision  Sign-off    Chip        Port                 Sign-off   Chip
========  ==========  ==========  ===================  =========  =========
A, B      69 of 73    68 of 72    ``s_axi_awvalid``    -22.33     -20.39
                                  setup
A, B                              ``s_axi_wvalid``     -21.10     within
                                  setup
A, B                              ``s_axi_araddr[5]``  +11.95     +11.49
                                  hold
A, B                              ``s_axi_awaddr[9]``  +11.10     +10.64
                                  hold
C         69 of 73    70 of 72    ``s_axi_awvalid``    -20.42     within
                                  setup
C                                 ``s_axi_araddr[5]``  +11.79     +11.45
                                  hold
C                                 ``s_axi_awaddr[9]``  +10.97     +10.65
                                  hold
D, E      73 of 73    72 of 72    none
========  ==========  ==========  ===================  =========  =========

In D and E the nearest port differences are -16.77 ps (``rst_reg_n``
setup, TT) and -8.27 / +7.05 ps (``s_axi_wdata[8]``); in A to C the other
groups are within -12.0 / +2.6 ps.

The chip-context comparison times the same constraints on both sides, so
the AXI failures of A to C are errors of the models' input arcs at SS,
not of the comparison's reference. They are 0.4 to 2.3 ps beyond the
bounds and are listed as open. One path was read in the chip wrapper
(revision A, functional, SS, ``s_axi_awvalid`` setup): the model's setup
arc is 331.19 ps at a 58.10 ps input slew, while the netlist's path to
``u_regs.s_axi_bresp[1]`` gives 516.28 ps from the port to D, plus 41.53 ps
of library setup, less 252.19 ps of capture clock insertion, 305.62 ps in
all at a 64.25 ps slew. The port's driver is 5.2 ps faster on the model's
lumped 13.70 fF than on the netlist's RC net (27.08 against 32.30 ps).
The 25.6 ps of the arc is not yet explained.

4 Probes
========

``make check-handoff-probes`` ran both comparisons on revision E's
hand-off folder with wrong models (``runs/r18_probes.txt``). Both probes
passed: with the early clock-to-output arcs 10 % slow, each comparison
found 438 port faults, the largest +73.86 ps (sign-off comparison) and
+74.71 ps (chip context) at ``s_axi_rdata[16]`` hold, and with the arcs of
``vo_data[3]`` removed each found that port untimed in 12 checks. The pins
and the signed-layout guard passed in both.

After the review's fixes (commit fa6c7d0: every corner's parasitics of the
hand-off folders from sign-off, the list form of a clockless bound, and
the chip comparison's guard on the model and report ages), revision E's
hand-off folder was gathered again and ``make check-handoff-e`` ran once
more: pins 5 of 5, the signed-layout guard, the sign-off comparison 73 of
73 and the chip-context comparison 72 of 72 passed. Revision E's 24 model
files came out the same. Revisions A to D and the probes were not run
again after these fixes.

5 Not Run Here
==============

The release run of 1.4 was not made. The cause of the AXI input
differences of revisions A to C at SS was not traced.

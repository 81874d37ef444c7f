..
   ===========================================================================
   r09_closure.rst : balanced scan chains, placement density, revision B limits
   ===========================================================================

==========================================================
Run 09: Balanced Scan Chains and Both Revisions Signed Off
==========================================================

1 Scan Chains
=============

Up to run 08 each chain held one clock domain. The 148 ``clk_reg`` flops
then made a chain of their own beside 15 ``clk_pix`` chains of 778 to 779
flops, and the chain balance item stayed open. The stitching now fills 16
chains to within one flop. The ``clk_reg`` flops lead chain 6, whose
stripe of ``clk_pix`` flops lies nearest to the register block, and pass
into its 591 ``clk_pix`` flops through the lockup latch ``scan_lockup_6``
(``DLLx1_ASAP7_75t_L``). The latch takes the clock net of the last
``clk_reg`` flop and is transparent while that clock is low. The global
placement log of the layout gives:

.. code-block:: text

   scan: chain 6, 739 flops: 148 flops on clk_reg, lockup latch scan_lockup_6, 591 flops on clk_pix

The table below compares the chains before and after.

================================  ===========================  ===========================
Figure                            Run 06 (commit 6b8d40a)      Run 09 (commit 05acb02)
================================  ===========================  ===========================
Chains                            15 ``clk_pix``, 1 ``clk_reg``  15 ``clk_pix``, 1 mixed
Chain lengths                     148, 778 to 779              739 to 740
Longest chain, shift cycles       779                          740
Lockup latches                    0                            1
Shift setup slack, SS             +774 ps                      +756.2 ps
Shift hold slack, SS / TT / FF    +16.1 / +9.9 / +3.7 ps       +20.1 / +11.3 / +4.3 ps
Latch to ``clk_pix`` flop, SS     none                         setup +4,743 ps, hold +5,062 ps
``clk_reg`` flop to latch, SS/FF  none                         hold +47.7 / +18.6 ps
================================  ===========================  ===========================

The shift figures are sign-off's worst over the mode. In both runs the
worst shift setup is the reset pin's bounded delay, not a chain. The latch
path has half a shift period of hold, as intended, and the 20 ps of
clock-port skew is in its uncertainty. The floorplan and scan check
(``make check-floorplan``) passes with 16 chains of 739 to 740 flops and one
lockup latch from ``clk_reg`` to ``clk_pix``. The scan shift simulation
(``make check-scan``) shifted all 16 chains, chain 6 through its latch, for
1,488 edges with ``clk_pix`` driven 2 ns after ``clk_reg``, with
0 mismatches. Sign-off's structure check passed with the latch listed as
allowed, and its equivalence and crossings checks passed without a
change, since ``scan_en`` holds the scan multiplexers in the functional
mode. The ``scan_chain_balance`` item left the pending list, which is now
gone.

2 Placement Density
===================

At a target density of 0.70 the placer packed the standard cells into a
block of about 100 x 100 um over the crossbar, which the layout picture of
run 05 shows, and left the east end of the south strip empty. The same
floorplan and netlist (commit e42bde3) were placed at 0.50 as well and
taken to the finished layout. The table below compares the two.

=============================================  ==========  ==========
Figure                                         0.70        0.50
=============================================  ==========  ==========
Placed instances                               44,421      44,814
Wire length at placement (HPWL)                395.8 mm    435.2 mm
Placed setup slack, SS (flow's estimate)       -42.7 ps    +3.0 ps
Instances after routing, taps and fill aside   56,003      54,843
Global-route edges over capacity               1           0
Sign-off setup slack, SS                       +38.4 ps    +83.5 ps
Sign-off hold slack, FF                        +4.4 ps     +4.3 ps
SLVT share                                     0.0 %       1.6 %
Crossbar block utilization, fullest bin        57.6, 82.6 %  41.9, 55.6 %
Crossbar block congestion, mean and p95        49.0, 70.3 %  47.1, 66.7 %
=============================================  ==========  ==========

The denser placement had 9 % less wire, but repair had to buffer a block
at 58 % utilization and ended with 1,160 more instances and 45 ps less
slack. The target density is now 0.50. The sign-off figures at 0.70 come
from a whole sign-off run on the layout of commit e42bde3, stopped before
its DRC and mutant checks once slack had passed, and those at 0.50 from
run 09. The region figures come from ``make region-report`` on each
layout.

3 Revision B Budgets
====================

``signoff/mcif_eco.toml`` included the locked limits first and gave the
421 ps ``vi_*`` and ``vo_*`` budgets after them. The items of a ``-v`` run
name no bound, so the binding budget was found by timing revision B with a
copy of its constraints at 337 ps in both configurations
(``--only sdc``). The lines below are from those two runs.

.. code-block:: text

   before, locked limits first:
   PASS  sdc          21 of 21 items passed, 1068 s
   after, revision B limits first:
   FAIL  sdc          19 of 21 items passed, 1058 s
   fail input_delay/func: vi_data[0], vi_data[10], vi_data[11] and 20 more: [0, 0.337] ns
       against the mean clock arrival at SS (min at most 0, max at least 0.421)
   fail output_delay/func: vo_data[0], vo_data[10], vo_data[11] and 20 more: [0, 0.337] ns
       against the mean clock arrival at SS (min at most 0, max at least 0.421)

Before the change the 337 ps entries bound, and a revision B constraint
set that kept revision A's budgets passed. With
``signoff/mcif_eco.limits.toml`` included first, the 421 ps entries bind,
and the same constraint set fails. The committed constraints give 421 ps.

4 Sign-off
==========

The whole sign-off ran with ``--record`` on the layout of commit 05acb02,
revision A with 10 jobs in 22 minutes. Revision B first failed its
structure check on the lockup latch, which its configuration did not yet
list as allowed; with the entry added (commit d6d0ff8, no other input
changed) it ran with 12 jobs in 20 minutes:

.. code-block:: text

   SIGNOFF PASS mcif: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record
   SIGNOFF PASS mcif_eco: 29 passed; not applicable: antenna, rebuilt,
   levels, faults, record

Revision B's frozen check passed on logic, clock tree, placement, base
layers and outline against revision A, with 0 cells added or moved and the
23 video out nets routed again. Its goals still allowed 1,669 added and
moved cells, 3 % of the layout placed at 0.70. They were set to 1,645, 3 %
of the 54,843 cells of this layout, after these runs (commit 79d8f3e), and
the release run of version 1.0 judges them so.

Both revisions then ran again with ``--release``, 7 jobs each side by side,
in 31 and 32 minutes, on the same layouts and with no pending list. The
record check compared their figures with the ones just written:

.. code-block:: text

   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcif: 29 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS mcif_eco: 30 passed; not applicable: antenna, rebuilt,
   levels, faults

The figures of revision A are in the table below.

=============================  ==========================================
Figure                         Run 09
=============================  ==========================================
Setup, func, SS / TT / FF      +83.5 / +215.2 / +262.5 ps
Hold, func, SS / TT / FF       +20.1 / +11.3 / +4.3 ps
Setup, shift, SS               +756.2 ps
Clock skew, port skew, slew    46.9 ps, 21.5 ps, 23.7 ps
Static IR drop                 0.82 % (5.16 mV)
Power                          108.3 mW, of it 86.7 mW in the SRAMs
Routed instances               54,843 (taps and fill aside)
DRC                            0 markers on 160 of 800 windows
=============================  ==========================================

The worst slack of each clock group, from sign-off's timing facts
(``make clock-groups``), is given below at SS and FF. Each endpoint lists
only its worst path, so a group's figure is the worst over the endpoints
whose worst path lies in that group.

======================  ======================  =========  ========  =========  ========
Launch                  Capture                 Setup SS   Hold SS   Setup FF   Hold FF
======================  ======================  =========  ========  =========  ========
``clk_pix``             ``clk_pix``             +83.5      +20.1     +418.5     +4.3
``clk_reg``             ``clk_reg``             +761.2     +31.7     +782.6     +9.7
``clk_pix``             ``clk_reg``             +491.3     +104.7    +639.7     +34.4
``clk_reg``             ``clk_pix``             +145.3     +58.4     +451.9     +12.8
Input, ``clk_pix``      ``clk_pix``             +127.5     +38.7     +262.5     +14.0
Input, ``clk_reg``      ``clk_reg``             +263.4     +31.6     +499.2     +12.3
``clk_pix``             Output, ``clk_pix``     +219.8     +93.1     +311.1     +47.6
``clk_reg``             Output, ``clk_reg``     +470.2     +190.0    +656.9     +95.9
======================  ======================  =========  ========  =========  ========

Hold at FF stays thin, at +4.3 ps on a write-data input of a luma SRAM, as
in run 05 (+3.7 ps). It is non-negative at every corner.

The project checks passed on the same layout (``make checks``, 6 of 6):
SLVT 1.63 % of 54,843 cells, clock gating 95.2 % of flops behind 269
gates, scan shift as above, 12 of 12 outputs known after reset, IR drop
0.82 % worst (VSS, vector registers), and ``clk_reg`` flops 6.6 ps after
``clk_pix`` at SS and 8.5 ps at FF against the 20 ps limit.

5 Not Checked
=============

DRC ran on a sample of the windows, and the sign-off report names none.
``make drc-windows`` places each window file of a run on the grid and
lists the windows over the crossbar's densest windows, the macro channel
crossings and revision B's rerouted nets that no draw judged; the figures
are in section 6 of this record. Device-level LVS, antenna rules and SRAM
timing beyond the typical views are not checked, as in run 05.

6 DRC Windows
=============

The DRC check of sign-off judges 160 of the die's 800 windows of
9.81 x 9.81 um in a draw and names none of them in its report. The window
files that each run leaves in its ``drc`` folder were placed on the grid
by ``make drc-windows`` and ``make eco-drc-windows``. The release runs with
``--release`` drew the same 160 windows as the recorded runs. One more
draw of each revision ran with ``--seed 2`` (``make drc-draw`` and
``make eco-drc-draw``, 7 jobs, 19 minutes each) and passed with no marker
in the judged rules. The two draws judged 227 windows of each revision, as
the table below gives. A window is named by its column and row from the
south-west corner.

=========================================  =======  ======  ======================================
Area                                       Windows  Judged  Not judged by either draw
=========================================  =======  ======  ======================================
Crossbar, its 8 densest windows (A and B)  8        8       none
Macro channel crossings (A and B)          28       24      (3,9) (4,9) (12,11) (14,11)
Rerouted video out nets (B)                19       1       (34,0) to (39,3), 18 windows
=========================================  =======  ======  ======================================

The draws judged the crossbar's densest windows but not 4 of the channel
crossings, and only one of the 19 windows that the rerouted video out nets
of revision B cross. The sample passes over the sparse south-east corner,
where those nets run, so further draws were not expected to reach them.
Those windows are not checked by the sign-off DRC deck. The router's own
check after the ECO found no marker there (``make eco``, DRC markers 0).

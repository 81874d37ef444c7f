..
   ===========================================================================
   r25_release.rst : release 1.6 run, every revision laid out again
   ===========================================================================

==========================
Run 25: Release 1.6
==========================

1 Run
=====

Release 1.6 repairs the vector link of every revision, times ``scan_en``
in scan shift, lays revision E out anew and adds revision G. The RTL change
reaches every revision, so revisions A, D, E, F and G were laid out again
from their synthesis, and B and C made again by their ECOs on the new
revision A and B layouts. Every layout ran with 8 threads in a clone of the
project placed beside the locked limits, with ``build/`` linked to an empty
folder. The clone followed the commits below with ``git pull``, and each
stage was redone only where the hash of its inputs changed.

The sign-off ran in two passes, since the release bars compare the figures
with ``runs/signoff.csv`` and a run with ``--release`` cannot record them.
The record pass ran each revision with ``--record`` and the checks that
give the recorded figures (every check but coverage, mutants, gatesim, equiv, rtl, drc, lvs, rebuilt,
levels and faults), 6 jobs each. The release pass then
ran the whole sign-off of each revision with ``--release`` and 8 jobs, two
revisions at a time, followed by the release target's views, hand-off
folders, project checks, hand-off checks and reports (the targets of ``make signoff`` after its sign-off runs, each started
as its revision's run ended).

The layouts started at 21:54 UTC on 2026-12-23, at commit 0b1ff6a, and the
last (revision G's last hold pass) ended at 23:19. The record pass ran
from 22:45 to 00:21 and the release pass from 23:45 to 02:36, three runs at
a time for most of it. One record run of revision F was stopped by the
kernel for want of memory while four sign-off runs, the CI run and two
layouts shared the machine, and was run again. The release pass's runs read
the tree of commit af6225a with the record of commit 982f1a0, which
differs from it in ``doc/physical.rst`` and ``runs/signoff.csv`` alone;
the clone took the later commits, which change documents, the spare lists
and the hold-cell classes, before the views and checks of revisions C to
G.

2 Vector Word at the Frame Start Edge
=====================================

A converter may send a frame's first vector word right after the edge
that samples ``vi_sof``, so that the word is transferred at the frame start
edge f. The vector store's fill state cleared its column at the edge after
f and dropped the word registered there, although ``mv_ready`` was high at
f because the link was out of step or still owed a late rest. Words 1 to 6
then filled block row 0, so every block of row 0 took its right
neighbour's vector, row 1 was one word short at swap 1 and set
``UNDERRUN``, and the missing word was owed as a late rest, which took the
next frame's word 0 at its start edge in turn. Every later frame stayed
misaligned.

In a frame that starts in step, the word registered from f now sets the
column to 1 and fills the low half of the packing register, and a late
rest still owed is dropped without it (commit f411b03). The prediction of
a row's last word for ``mv_ready`` needs no change: the frame pulse still
marks the edge after f, and a row has at least three blocks.

The case generator follows the same rule. ``swap_edges`` changes in its
frame 4, which now is filtered with its own vectors and no underrun. The
new case ``sof_word`` raises word 0 right after each ``vi_sof`` edge over
three frames after power-up, three after a pixel reset and four after a
frame error (one 24 pixels wide, with words at f, f + 1 and f + 2), then an
in-step frame that underruns in its last row followed by a frame whose
word at f meets the owed rest, and, in revisions E to G, a frame back in
step whose word at f alone sets ``REL_LOW``. The table below gives the
testbench runs on the vector store before and after the repair.

=========================  ==========================  ===========
Run                        Vector store before         Repaired
=========================  ==========================  ===========
``swap_edges``             FAIL, 1,433 mismatches      PASS
``sof_word`` (A map)       FAIL, 3,834 mismatches      PASS
``e_sof_word`` (E map)     FAIL, 4,079 mismatches      PASS
=========================  ==========================  ===========

Cases cut down to the frames of the owed rest and of ``REL_LOW`` alone
failed on the old vector store with 2,014 and 1,881 mismatches, the first
5 edges after the frame start edge. ``make bench``, ``bench-c``,
``bench-e``, ``bench-f`` and ``bench-g`` pass 13 of 13 runs each.
Sign-off's bench lists hold twelve runs at most and are full, so
``sof_word`` runs in the project's own testbench targets only; the
regenerated ``swap_edges`` runs in every sign-off bench.

Sign-off's mutant check of revision A passed on the repaired RTL in the
development tree (``make ci-signoff``) and in every release run, with the
four survivors of earlier runs, none in the vector store.

3 scan_en in Scan Shift
=======================

The shift constraints held ``scan_en`` at 1 by case analysis, so no path
from the port was timed in either mode and its 4.0 ns budget was never
applied. The case analysis is gone from the shift mode, and the port has
input delays on both clocks as every other port. The functional paths are
then timed at the shift period too, which raised the timed endpoints from
51,298 to 63,409 in revision A, and sign-off's crossing check then
searched the reset synchronizers in scan shift as well, so their entry
names both modes. ``make scan-enable`` reads each revision's layout with
the parasitics of its release sign-off run. The table below gives the
port's slack against its budget and the latest arrival from the port at
SS and the earliest at FF.

========  ==========  ==========  ==========  ==========  ==========  ===========
Revision  Setup SS    Hold FF     Scan flops  Clock       SRAM pins   Earliest FF
          (ps)        (ps)        SS (ps)     gates SS    SS (ps)     (ps)
                                              (ps)
========  ==========  ==========  ==========  ==========  ==========  ===========
A         +5,257      +36.4       509         509         536         84
B         +5,257      +36.6       509         509         536         84
C         +5,256      +36.5       510         510         536         84
D         +3,837      +37.5       1,998       1,420       1,569       94
E         +4,003      +28.0       1,723       1,696       1,830       87
F         +4,434      +24.8       1,331       1,322       958         58
G         +3,667      +51.6       2,173       2,044       1,681       128
========  ==========  ==========  ==========  ==========  ==========  ===========

The tree of revisions D to G runs through chains of inverters that the
repairs after placement built for slew, so its latest arrival is 1.3 to
2.2 ns, against 0.5 ns in revisions A to C; every revision keeps more
than 3.6 ns of its budget.

4 Layouts
=========

Revisions A, B and C needed one change between them: revision C's ECO,
whose limit repair added a buffer that sign-off read 0.5 ps over the 320 ps
slew limit at SS (``load_slew24451``, on the ``s_axi_wvalid`` branch that a
start cell drives). The ECO now repairs the limits with twice the common
margin (commit 55b7d75): 173 cells added, 43 removed, none moved.

The table below gives the layouts of revisions D to G, the cause that
stopped each first layout and the change made for it.

========  =============================================  ===================================
Revision  First layout                                   Change
========  =============================================  ===================================
D         The move to RVT failed its own guard: FF hold  A scene under the hold margin may
          -25.9 to -26.0 ps, SS shift -68.0 to -68.1 ps  lose up to 1 ps in the move
          before the hold repair                         (``flow/vt_recover.tcl``)
E         Sign-off failed ``port_buffers``: the repair   Input buffers restored after each
          after the tree took the buffer behind          repair (``flow/port_buffers.tcl``,
          ``s_axi_arvalid``; also ``crossings`` and      as revision G's); resets' crossing
          ``frozen`` (below)                             entry in both modes
F         Sign-off failed port skew by 0.2 ps: seven     ``touch-f`` sizes up the BUFx4
          port registers on ``clkbuf_leaf_72`` at        driver of such a leaf to BUFx12
          35.3 ps after the mean                         after routing; 34.7 ps after it
G         Layout FF hold -1.6 ps on ``mv_data[22]``,     ``touch-g``: an FF-only hold pass
          whose input buffer the SS setup repair had     at the common 3 ps margin; with the
          made SLVT                                      SRAMs' 10 ps extra it cost 8 ps of
                                                         SS setup and was withdrawn
========  =============================================  ===================================

Revision E's first record run failed ``frozen`` only because revision B's
layout did not exist yet, and ``crossings`` because scan shift now times
the reset synchronizers; every revision's crossing entry names both modes
since.

5 Results
=========

Every revision gave ``SIGNOFF PASS`` with the release bars, the record and
lock checks included. The table below gives the sign-off figures beside
those of the last release of each revision.

========  ==========  ==========  =========  =========  ======  ==================
Revision  Setup SS    Hold FF     Power      Cell area  IR      Before (run 22,
          (ps)        (ps)        (mW)       (um2)      drop    24e for G)
========  ==========  ==========  =========  =========  ======  ==================
A         +66.8       +5.2        107.97     8,855.8    1.46 %  +83.5, +4.3
B         +66.8       +5.2        107.97     8,855.8    1.46 %  +83.5, +4.3
C         +66.8       +3.5        107.97     8,868.5    1.46 %  +83.5, +4.5
D         +14.7       +2.7        105.48     8,320.1    0.82 %  +9.4, +2.8
E         +6.4        +1.0        105.87     8,309.3    0.82 %  +9.1, +2.8
F         +24.5       +1.5        121.16     8,571.9    1.23 %  +22.9, +1.1
G         +16.1       +4.7        66.69      8,475.7    0.97 %  +5.6, +5.5
========  ==========  ==========  =========  =========  ======  ==================

The runs end:

.. code-block:: text

   SIGNOFF PASS mcif: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_eco: 30 passed; not applicable: antenna, rebuilt, levels, faults
   SIGNOFF PASS mcif_c: 30 passed; ...
   SIGNOFF PASS mcif_d: 30 passed; ...
   SIGNOFF PASS mcif_e: 30 passed; ...
   SIGNOFF PASS mcif_f: 30 passed; ...
   SIGNOFF PASS mcif_g: 30 passed; ...

The project checks gave 6 of 6 for revision A, 2 of 2 for B, 7 of 7 for
C, 8 of 9 for D, 7 of 8 for E, 7 of 9 for F and 12 of 13 for G:

.. code-block:: text

   FAIL leakage (mW): 1.984 against at most 1.538                  (D)
   clk_reg  149  92  61.7%  20  62.0%  FAIL                       (E, check-e-cg)
   clk_pix flop leaf spread 79.8 ps, bound 60.0 ps   FAIL          (F, SS; 50.8 ps at FF, bound 45)
   slow   leads ... +68.6 ps, bounds -10.0 to +60.0 ps  FAIL       (F)
   fast   leads -20.6 to +24.1 ps, bounds -10.0 to +60.0 ps  FAIL  (G)

Revision E's miss is one flop: the one-bit ``u_regs.status_clear[5]``
register that revision E adds is left ungated by synthesis. Revision F's
misses are new on this layout; its release 1.5 layout passed both.
Revision G's hold-cell check first stopped on a hold cell at a scan flop's
SE pin, a class that ``scripts/hold_classes.py`` did not know before
``scan_en`` was timed; with the class added (commit 20eec31) it passes,
1,861 hold cells against 2,500. Revision G's leaf spread now meets its
bounds (52.3 and 30.1 ps), which the layout of run 24 missed.

Revisions A to C read 1.46 % static drop on VSS, at a buffer in the top
row near x = 87 um, against 0.82 % at a vector-store SRAM in run 22. The
cause was not traced.


6 Hand-off
==========

Every revision's hand-off check passed: pins 5 of 5, the signed-layout
guard, the comparison with sign-off's timing 73 of 73 (with ``scan_en``
now timed in the shift models), the clock-tree comparison 6 of 6 and the
chip-context comparison 72 of 72. The shift models now carry
setup and hold arcs for ``scan_en`` (``mcif_shift_slow.lib`` of revision
A: setup 390.8 to 459.3 ps and hold 78.1 to 127.1 ps against ``clk_pix``).

``handoff:models`` was tried again on revision E's new layout, SS,
functional mode (``scripts/writer_derates.tcl``,
``scripts/compare_model_arcs.py``): the 162 clock-to-output arcs are the
same with and without the derates, while all 89 setup, 87 hold and 3
pulse-width and period arcs differ. The row stays.

7 Not Checked
=============

The layouts were not compared with run 22's, since every revision was
laid out again by design. The release pass's views and checks of
revisions C to G ran at later commits than its sign-off runs, with the
same layout inputs. Memory was not measured. The cause of the higher IR
drop of revisions A to C was not traced. The integrator trial at SS and
FF on revision G's hand-off was not run.

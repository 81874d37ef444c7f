..
   ===========================================================================
   r05_signoff.rst : whole sign-off run of revision A
   ===========================================================================

==============================
Run 05: Revision A Signed Off
==============================

1 Run
=====

The whole sign-off command ran with ``--record`` on the finished layout of
commit 4ee356b, in both modes at SS, TT and FF, with 10 parallel jobs, in
20 minutes. The layout is the one of commit e554e42 (run 04), rebuilt from
the committed files with ``make finish views``, and its flow figures came
out identical (setup +36.9 ps at SS, hold +5.8 ps at FF, 55,656 cells). The
DRC deck took most of the run on 160 of the 800 windows of 10 um. The
verdict was:

.. code-block:: text

   SIGNOFF PASS mcif: 28 passed; not applicable: frozen, antenna, rebuilt,
   levels, faults, record

The record check is not applicable in a first recorded run. It wrote the
figures to ``runs/signoff.csv``, which later runs are compared with.

2 Results by Class
==================

The table lists each class of check with its result and figure.

=====================  ========  =====================================================
Class                  Result    Figure
=====================  ========  =====================================================
Setup                  pass      +39.3 ps at SS (func), +774 ps in shift
Hold                   pass      +3.7 ps at FF, +9.9 ps at TT, +16.1 ps at SS
Electrical             pass      slew and capacitance, 13 of 13 items
Clocks                 pass      16 of 16 items; skew 60.4 ps, port skew 25.6 ps,
                                 clock slew 27.8 ps
Routing                pass      0 router markers, signals on M2 to M7 only
Antenna                n/a       the kit has no antenna rules
DRC                    pass      0 markers in the judged rules on 160 windows
LVS                    pass      metal traced to every pin; no device extraction
IR                     pass      0.95 % static drop at SS (6.0 mV), limit 3 %
Equivalence            pass      final netlist against synthesis, and against the RTL
Gate simulation        pass      24 of 24 items on both netlists
Coverage               pass      100 % of lines, 99.7 % of branches
Mutants                pass      93.3 % of all (28 of 30), 85.0 % of control (17 of 20)
Goals                  pass      1.0 clocks per pixel, extra latency 25 clocks
=====================  ========  =====================================================

The figures of the run, as the command printed them:

.. code-block:: text

   figures: bench_clocks_per_pixel=1 bench_extra_latency=25 synth_cells=41802
   die_area_um2=77060 core_area_um2=75792 cell_area_um2=8908.8
   wire_length_um=4.8532e+05 power_mw=107.82 period_ns=0.842
   setup_slack_ns=0.039255 hold_slack_ns=0.00374 timed_endpoints=51296
   exceptions=12 excepted_endpoints=40 max_delays_ns=2.526

Of the 107.8 mW at the power corner, the 14 SRAMs give 86.6 mW from their
Liberty figures, the clock network 4.5 mW and leakage 2.5 mW.

3 Not Checked
=============

The run leaves these parts unchecked, as its notes state:

* The DRC deck ran on 160 of the die's 800 windows of 10 um, and 81,785
  markers in 13 rules that the stock cells break too were not judged.
* There is no LVS deck for the kit. The GDS's metal and vias were traced to
  the cells' pins, and no device was extracted. The SRAMs are black boxes
  taken as their LEF pins.
* Paths through the SRAMs are estimates, since their timing views are
  typical only.
* Equivalence was proven with ``scan_en`` at 0, and the scan outputs were
  not compared. The project's scan shift simulation covers the chains.
* Power and IR drop use activity from a simulation without cell delays, so
  glitch power is left out.
* Coverage counts no point in code that constants switch off (19 points).
  The one branch missed is the stop of the line age counter at 32,768
  clocks, which no run reaches.

4 Surviving Mutants
===================

Five mutants survived. Each was traced through the RTL to the ports, and
none can change what the ports show under the specification, so no test
can separate it. This rests on reading the RTL, not on a proof.

=======  ===========================  ==================================================
Mutant   Change                       Why no port shows it
=======  ===========================  ==================================================
10       Chroma SRAM 2 write enable   Every chroma word is read once, three line
         stuck at 1                   periods after its write, and the next write to the
                                      address comes before any later read, so the extra
                                      writes at reads are always overwritten.
23       Frame abort left out of the  It can lower ``mv_ready`` for one cycle, four
         ``mv_ready`` last-word guard edges after a frame error. The specification leaves
                                      ``mv_ready`` open on those edges and every word
                                      then is discarded, so the bench masks them.
97       Reset guard of the first-    During reset every register that the decode
         pixel decode stuck at 1      feeds is reset at the same edge, or (the line
                                      period) loaded again before it is read.
103      Filter's per-line values     The shadow values change only at a frame start
         loaded at every column       edge, and no column step follows that edge.
         after the first              One more frame pair with ``CTRL.ENABLE``
                                      switched at the least vertical blanking was
                                      tried on a scratch copy and did not kill it.
108      Vector fetch after the last  The extra fetch reads the bank that is not being
         flush line                   filled, and the next frame start or error clears
                                      it before a block is taken.
=======  ===========================  ==================================================

Mutant 23 shows a weakness of the specification rather than of the bench:
the edge at which ``mv_ready`` rises after a frame error is not given, so
four edges go unchecked after every error.

5 Project Checks on the Same Layout
===================================

The project's own checks ran on the final netlist and DEF, and the
floorplan and scan check on the placed DEF that CI reads. The clock tree
check was added after the run and read the clock reports of the same
layout.

=========================  ========  ==========================================
Check                      Result    Figure
=========================  ========  ==========================================
Vt mix                     pass      SLVT 0.02 % of 55,656 cells (12 cells)
Clock gating               pass      95.2 % of flops behind 269 gates, every
                                     gate's test enable on ``scan_en``
Scan shift                 pass      16 chains, 1,566 shift edges, 0 mismatches
Reset from X               pass      12 of 12 outputs known after reset
IR by region               pass      VDD 0.95 % worst (crossbar), VSS 0.90 %
                                     worst (vector and register region)
Floorplan and scan         pass      9 of 9; 46.5 % of the L core at
                                     placement; 15 chains of 778 to 779 flops
                                     and 1 of 148
Clock tree                 pass      ``clk_reg`` mean 11.4 ps below
                                     ``clk_pix`` at SS, 3.1 ps at FF (limit
                                     20 ps); 14 SRAM clock pins on ``clk_pix``
=========================  ========  ==========================================

The project's clock report at SS gives these insertion delays:

.. code-block:: text

   clock      sinks      count      min     mean      max   spread
   clk_pix    flops      11680    251.1    267.3    303.5     52.4
   clk_pix    SRAMs         14    171.7    262.0    321.5    149.9
   clk_reg    flops        148    247.0    255.9    264.7     17.7

The revision B port budgets on this layout (``make whatif-b``) give video
in +173.0 ps and video out +215.8 ps at SS, so the pin move needs only local
buffering.

6 Open Items
============

One item stays open in ``signoff/pending``. The ``clk_reg`` domain has 148
flops, so with one clock domain in each chain its chain cannot come within
5 % of the 778 to 779 flops of the 15 ``clk_pix`` chains. The two scan
requirements conflict for this design.

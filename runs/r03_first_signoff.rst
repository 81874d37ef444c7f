..
   ===========================================================================
   r03_first_signoff.rst : first whole sign-off run of revision A
   ===========================================================================

=================================
Run 03: First Whole Sign-off
=================================

1 Run
=====

The whole sign-off command ran on the finished layout of commit 62b3374
(13 taps, outline 392.58 x 196.29 um), in both modes at SS, TT and FF, with
4 cores, in 54 minutes. The DRC deck alone took 36 minutes on 160 of the
800 windows of 10 um. The verdict was:

.. code-block:: text

   SIGNOFF FAIL mcif (not signed off): 24 passed; failed: routing, ir, drc,
   clocks, record; not applicable: frozen, antenna, rebuilt, levels, faults

2 Results by Class
==================

The table lists each class of check with its result.

=====================  ========  =====================================================
Class                  Result    Figure or failing item
=====================  ========  =====================================================
Setup                  pass      +64.7 ps worst, every mode and corner
Hold                   pass      +6.2 ps worst
Electrical             pass      slew, capacitance, a buffer at every switching port
Clocks                 fail      clk_reg port registers 169 ps from the mean at SS
                                 (limit 84 ps); clock-pin slew 74 ps at TT (limit 60)
                                 on 2 chroma write-data registers
Routing                fail      1 M4 spacing marker beside vector bank 0
Antenna                n/a       the kit has no antenna rules
DRC                    fail      M6.W.2 (531 markers) and V7.M7.EN.1 (93), both on the
                                 power grid's via stacks
LVS                    pass      metal traced to every pin; no device extraction
IR                     fail      VDD 478 %, VSS 1.66 % (limit 3 %)
Equivalence            pass      final netlist against synthesis, and against the RTL
Gate simulation        pass      24 runs on both netlists
Coverage               pass      100 % of lines, 99.7 % of branches
Mutants                pass      28 of 30, and 17 of 20 in control logic
Record                 fail      no recorded figures yet
=====================  ========  =====================================================

The main figures of the run are listed below.

.. code-block:: text

   figures: bench_clocks_per_pixel=1 bench_extra_latency=25 synth_cells=41802
   die_area_um2=77060 cell_area_um2=8873.9 wire_length_um=4.7087e+05
   power_mw=107.92 period_ns=0.842 setup_slack_ns=0.064729
   hold_slack_ns=0.00616 clock_latency_ns=0.276 clock_skew_ns=0.203

Sign-off gives the utilization over the core's bounding box (36.0 %). The
project's own measure over the L-shaped core is 48.3 %.

3 Diagnosis
===========

The VDD drop is far beyond anything a thin grid could give, and the solver
reports negative node voltages, while VSS, which is drawn the same way,
drops 10.5 mV. The cause lies in how the VDD grid or its feed points are
built, not in its density. The DRC markers sit on the M5 to M8 via stacks
of the grid, so both failures go to the grid script.

The late clk_reg port registers are the AXI read-data registers, behind
their clock gate and 170 ps later than the mean arrival. The two slow clock
pins are chroma write-data registers behind a gate with a weak drive. Both
go to the clock-tree stage. The routing marker is a signal wire beside the
pin edge of vector bank 0.

4 Project Checks on the Same Layout
===================================

The project's own checks ran on the same netlist and DEF, and the floorplan
and scan check on the placed DEF that CI reads.

=========================  ========  ==========================================
Check                      Result    Figure
=========================  ========  ==========================================
Vt mix                     pass      SLVT 0.41 % of 55,280 cells
Clock gating               pass      95.2 % of flops behind 269 gates
Scan shift                 pass      16 chains, 1,566 shift edges, 0 mismatches
Reset from X               pass      every control output known after reset
IR by region               fail      VDD 2.4 to 3.0 V in every region
Floorplan and scan         pass      9 of 9; 15 clk_pix chains of 778 to 779
                                     flops, 1 clk_reg chain of 148
=========================  ========  ==========================================

The revision B budgets on this layout (``make whatif-b``) give video in
+182 ps and video out +208 ps at SS, so the ECO needs only the pin move and
local buffering. The project's clock report gives the mean insertion delay
at SS as 266 ps for ``clk_pix`` flops and 275 ps for ``clk_reg`` flops.

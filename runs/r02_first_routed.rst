..
   ===========================================================================
   r02_first_routed.rst : first layouts through routing and finish
   ===========================================================================

=====================================
Run 02: First Routed Layouts
=====================================

1 Nine Taps
===========

The first layout through every stage used the RTL of commit 5821119 at
N = 9 and the stages of commits a0b2a82 and 94cdfd9 on the 390 x 195 um
outline. Sign-off's slack and electrical checks were run on it alone.

.. code-block:: text

   PASS  slack        36 of 36 items passed
   FAIL  electrical   12 of 13 items passed
         fail port_buffers: 3 ports meet logic with no buffer or pad between:
         s_axi_arvalid, s_axi_awvalid, s_axi_wvalid
   figures: period_ns=0.842 setup_slack_ns=0.092323 hold_slack_ns=0.007022

The AXI valid and ready inputs feed the handshake gates in front of their
registers, and sign-off wants a cell at every switching port. The placement
stage now puts a buffer beside every input pin. The router also left 7 M4
spacing markers between macros that stood back to back 40 nm apart after
rounding to the site grid. They now stand 1.08 um apart, which no row
enters.

2 Thirteen Taps
===============

After the tap count was set to 13 (run 01), the same flow was run on the
390 x 195 um outline, and then on the frozen outline of 392.58 x 196.29 um
(commit 62b3374). The table compares the stages as the flow reports them,
at SS for setup and at FF for hold, with ideal clocks at placement.

=====================  =================  =================
Stage                  H = 195 um         H = 196.29 um
=====================  =================  =================
Placed instances       44,254             44,317
Placement setup WNS    not recorded       -51.1 ps
Tree setup / hold      +27.1 / +5.5 ps    +1.0 / +5.2 ps
Routed setup / hold    +84.9 / +5.8 ps    +60.6 / -1.0 ps
Finished setup / hold  +84.9 / +5.8 ps    +59.2 / +7.5 ps
Overflow (edges)       1 at capacity      0
Router DRC markers     1                  1
Instances, no taps     53,168             55,280
Cell area, no taps     8,710 um2          8,874 um2
Utilization (L core)   48.6 %             48.3 %
=====================  =================  =================

The routed hold miss of -1.0 ps on the frozen outline was in the shift mode
at FF, and the scripted fix stage on the routed database cleared it. The
placement slack of -51.1 ps on the frozen outline is outside the plan's
bar of 42 ps. The first placement at 13 taps (run 01) met it, and the
worst path is the same ripple of full adders in the boost stage's group
sums, which the clock tree and repair stages closed with 59 ps to spare.
The RTL was therefore not changed.

3 Not Checked Here
==================

The router's markers are left to the sign-off routing and DRC checks.

..
   ===========================================================================
   r01_tap_count.rst : first synthesis, first placement and the tap count
   ===========================================================================

=====================================
Run 01: First Placement and Tap Count
=====================================

1 Purpose
=========

The tap count N is the size parameter of the block. The plan sets it from
the first placement with repair, so that the placed instance count without
fill, taps and decap comes nearest 50,000. The first synthesis at N = 9 was
placed, and trial syntheses and placements were run at N = 11 and 13 with
nothing else changed.

2 Runs
======

All three runs used the RTL of commit 5821119 and the floorplan and
placement stages of commit a0b2a82 (H = 195 um, W = 390 um), at the slow
corner with ideal clocks and placement parasitics. The table gives the
counts and the worst setup slack of the functional mode.

====  ===========  ==========  ==================  ===========  ==========  ===========
N     Synthesized  Registers   Placed instances    Cell area    Util.       Setup WNS
                   (synth.)    (no fill or taps)   (um2)        (L core)    (ps)
====  ===========  ==========  ==================  ===========  ==========  ===========
9     34,653       10,483      36,919              6,632        44.9 %      +8.9
11    39,001       11,218      41,607              7,375        46.2 %      +17.6
13    41,816       11,828      44,433              7,862        47.1 %      -40.4
====  ===========  ==========  ==================  ===========  ==========  ===========

The placed counts include the 14 macros. The synthesized count at N = 9
came out about 6,000 cells below the plan's estimate of 40,000 to 50,000,
so the plan's lever applies.

3 Decision
==========

N = 13 brings the placed count nearest 50,000, and is the largest value that
the requirements allow. Its worst setup slack at placement, -40.4 ps, is
inside the plan's bar of 5 % of the period (42 ps). The worst path runs from
a tap register of the first resampler through a ripple of full adders to
the group sums of the boost stage:

.. code-block:: text

   Startpoint: u_filter.g_tap[1].u_resampler.tap[0]$_DFF_P_
   Endpoint:   u_filter.u_boost.group_sum6[12]$_DFF_P_
   ...
                             819.5   data arrival time
                             -40.4   slack (VIOLATED)

At N = 9 the same flow went on to gain about 80 ps between placement and
the routed sign-off timing, so the path is left to the clock tree and
repair stages, and the RTL is changed only if it still fails after routing.

The testbench cases were generated again with 13 taps, and all twelve runs
pass. Note that with N = 13, N * R is 65533, so a zero vector with a
margin above 0 can move bright pixels by one step. The specification and
the reference model both state this.

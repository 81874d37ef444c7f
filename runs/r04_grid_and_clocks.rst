..
   ===========================================================================
   r04_grid_and_clocks.rst : fixes after the first whole sign-off
   ===========================================================================

=====================================
Run 04: Grid, Clock and Routing Fixes
=====================================

1 IR Drop on VDD
================

Run 03 read 478 % of static drop on VDD and 1.66 % on VSS. The two nets
were drawn alike, so the cause had to be in how the VDD grid was built.
Counting the M5 to M8 stacks per net in the floorplan DEF showed it:

.. code-block:: text

   net   M5 to M8 stacks   of them on core M5 straps
   VDD   1,456             0 (all on the SRAMs' own straps)
   VSS   2,321             every core strap

The M6 strap offset had been worked out from strap edges, while the grid
generator places strap centres, so every ground M6 strap lay under a power
M8 strap and no VDD stack reached M8 in the core. The grid generator had
lengthened one macro strap to join the parts (PDN-0255), and the whole core
drew its VDD current through it: 33.7 mA in one M5 segment. The
connectivity check passed all the same. The offset now centres each M6
strap in an M8 gap, and the floorplan stops when one net has under half
the other's M7 to M8 vias in the core.

With the offset fixed, VDD read exactly 3.00 % on the M1 and M2 rails in
the top row of the channel between chroma macros 0 and 1, 7.5 um from the
channel's only VDD strap. The M5 pitch was halved to 5.4 um, which gives
every channel two straps of each net.

2 Grid DRC
==========

Run 03's DRC found 531 M6.W.2 markers (M6 landings of the stacks 1.5 um
tall, against 640 nm across the layer's direction) and 93 V7.M7.EN.1
markers (one V7 cut more than V6 cuts at the end of each stack, with no M7
enclosure). The stacks are now at most seven cuts long, which keeps the
landings at 522 nm and aligns the two cut arrays. The deck, run on a 10 um
window over the failing stacks of a rebuilt layout, showed neither rule.

3 Clocks and Routing
====================

The AXI read-data registers sit in the register-block region, while their
clock gate was kept outside every region and stood 50 to 70 um away: their
``clk_reg`` branch came 169 ps after the mean at SS, against a limit of
84 ps. Clock gates and tree buffers whose loads all lie in one region now
join it at the centre of their loads. Two chroma write-data registers had
been moved by setup repair far from their leaf buffer (74 ps of clock slew
at TT against 60), so registers and gates are now locked while the repairs
after the tree run. The M4 marker beside vector bank 0 sat where the pin
edges of the two stacked banks met, and the banks now stand 2.16 um apart.

4 Results
=========

The table compares the flow's figures of the layout of run 03 with those
of commit e554e42, before its whole sign-off run.

=============================  ===============  ===============
Figure                         Run 03           Commit e554e42
=============================  ===============  ===============
Static drop VDD / VSS at SS    478 % / 1.66 %   see run 05
Finished setup WNS at SS       +59.2 ps         +36.9 ps
Finished hold at FF            +7.5 ps          +5.8 ps
clk_reg flop latency spread    187 ps           17.7 ps
Router DRC markers at finish   2                0
Overflow                       0                0
Cells, taps aside              55,280           55,656
Cell area, taps aside          8,874 um2        8,909 um2
Utilization (L core)           48.3 %           48.4 %
Revision B video in / out      +182 / +208 ps   +173 / +216 ps
=============================  ===============  ===============

On scratch builds, sign-off's ``ir`` read 0.83 % on VDD and 1.21 % on VSS
with the offset and pitch fixes, and its clocks, slack, electrical and
routing checks passed with the clock-tree fixes. The project's Vt, clock
gating, scan shift, reset and floorplan checks pass on commit e554e42.

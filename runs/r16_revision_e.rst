..
   ===========================================================================
   r16_revision_e.rst : revision E made in metal and signed off
   ===========================================================================

=================================
Run 16: Revision E Signed Off
=================================

1 Change
========

Revision E adds ``INFO.REVISION`` (0x45) and ``STATUS.REL_LOW`` to revision
D (functional specification, section 8.1). Its RTL is a second patch on
revision C's RTL (``eco/rev_e/rtl.patch``), synthesized for the equivalence
proof alone (``build/rev_e/synth/mcif.v``). Its layout is revision D's
routed layout with 28 spare cells connected in metal and vias by
``flow/eco_e.tcl`` (``make eco-e``), from ``eco/rev_e/connections.tsv`` and
``eco/rev_e/chains.tsv``. The stage takes 20 seconds at eight threads, and
its layout is the same file at every run. The physical design plan
(section 12) gives the spares used and the wiring.

2 Trials
========

Two routes of the stage came before the review and the sign-off runs, while
its method was settled. The table below gives them with the final stage,
from the flow's own timing and the GDS comparison with revision D.

=======================================  =====  ======  ======  ============================
Trial                                    Nets   Setup   Hold    Layers that differ from D
                                                SS      FF
=======================================  =====  ======  ======  ============================
Every touched net routed again from      71     +14.6   +4.7    M2 to M7, V1 to V6
nothing, new nets on M2 to M4
Touched nets keep their wire, lost       70     +14.6   +4.8    M2, M3, M4, V1, V2, V3
branches cut, gained pins reached from
it
Final (review fixes: overlap test and    70     +14.6   +4.8    M2, M3, M4, V1, V2, V3
stop on any marker; layout unchanged)
=======================================  =====  ======  ======  ============================

In the first trial one touched net, the ``ID`` decode of the read data
register (``net1888``), took its M5 to M7 wire off the register block when
it was routed again on M2 to M4, and the router also moved a neighbour,
``_014547_``, by 36 nm at its pin. Keeping the wires of touched nets, and
cutting only the branches of lost pins, left every other net's wiring as
it was (70 nets changed, all of them the change's own).

3 Sign-off
==========

``signoff run -j 8 signoff/mcif_e.toml --record`` ran twice on the same
layout. The first (run 16a, commit 9a95db6, 19 min 54 s) failed the frozen
check on one item, with everything else passing:

.. code-block:: text

   FAIL  frozen       15 of 16 items passed, 197 s
           fail layer/M1: 61 changes: _000036_ (VIA12 new at 177.903 113.895), ...
   SIGNOFF FAIL mcif_e (not signed off): 28 passed; failed: frozen

The configuration had listed M1 among the frozen layers because the GDS's
M1 is unchanged. Sign-off counts the V1 vias that reach the changed pins
as M1 shapes, since the layout draws them on M1. M1 left the list (commit
3bb2d2a), and the second run (run 16b) gave:

.. code-block:: text

   PASS  frozen       15 of 15 items passed, 179 s
   PASS  equiv        6 of 6 items passed, 259 s
   PASS  bench        16 of 16 items passed, 265 s
   PASS  slack        36 of 36 items passed, 192 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  drc          3 of 3 items passed
   SIGNOFF PASS mcif_e: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Run 16b is commit 3bb2d2a and took 21 minutes 4 seconds with 8 jobs. It
wrote its 15 figures to ``runs/signoff.csv``. Both modes pass at SS, TT
and FF, and the equivalence check proved all 11,845 registers' next states,
clocks and resets and all 65 outputs of the routed netlist equal to the
synthesized netlist of revision E's RTL. The frozen check found no change
in base layers, clock tree, pins, pin order or outline, and none on V4 to
V8 and M5 to M9, with 70 nets routed again.

4 Revision E against Revision D
===============================

The table gives revision E's figures from run 16b against revision D's from
run 14.

=====================================  ===============  ===============
Figure                                 Revision E       Revision D
=====================================  ===============  ===============
Setup SS / TT / FF, func (ps)          +9.1 / +157.3 /  +9.4 / +156.8 /
                                       +226.2           +225.7
Hold SS / TT / FF, func (ps)           +27.2 / +12.4 /  +28.5 / +12.4 /
                                       +2.8             +2.8
Setup SS, hold FF, shift (ps)          +746.0, +2.8     +746.0, +2.8
Power at SS (mW)                       105.80           105.80
Leakage at SS (mW)                     1.991            1.991
Cell area (um2)                        8,265.3          8,265.3
Registers                              11,845           11,840
Cells added, removed, moved, resized   0, 0, 0, 0       (a new layout)
Nets routed again                      70               (a new layout)
Wire length (um)                       506,191          505,120
Wire on M2 / M3 / M4 (um)              71,846 /         71,769 /
                                       118,698 /        118,225 /
                                       104,876          104,355
Wire on M5 / M6 / M7 (um)              87,473 / 77,252  the same
                                       / 46,047
Vias                                   521,815          521,460
Spare cells used / left                28 / 630         0 / 658
IR drop per rail at SS                 0.99 %           0.99 %
=====================================  ===============  ===============

Setup at SS falls by 0.24 ps on revision D's worst path, from the pixel
reset synchronizer to the line store's pack clock gate. No changed net lies
on that path (the nearest, ``_014143_``, keeps +48.1 ps), and the cause of
the 0.24 ps was not traced. Hold
at SS falls by 1.2 ps: its worst end is now the input
``s_axi_awaddr[4]`` at ``u_regs.write_index[2]`` (+27.2 ps), a path that the
change does not touch. Sign-off counts input budgets from the mean clock
arrival, which moved from 265.52 to 265.62 ps on ``clk_reg`` at SS with the
change's wires beside the clock leaves; the cause was not traced further.

5 Timing of the Change
======================

The slack of every changed net, through its driver, comes from
``make e-net-slack`` on run 16b's parasitics, one corner and mode a
session. The nets nearest their bars are listed below, in ps.

==================  ==========================================  =========  =========
Net                 Driver                                      Setup SS   Hold FF
==================  ==========================================  =========  =========
``_001903_``        ``tap[10]`` of ``g_tap[1]``, scan hop         +33.5      +26.0
``_014402_``        ``_047467_``, block load                    +47.0      +57.7
``_014143_``        ``_047213_``, pixel reset inverted          +48.1      +220.2
``_014401_``        ``_047466_``, block load                    +53.7      +67.4
``eco_status_n``    ``spare_26_flop``, ``status[5]``            +592.2     +21.9
``_001906_``        ``tap[13]`` of ``g_tap[1]``, scan hop         +199.7     +22.4
``_000017_``        ``u_regs.cfg_margin[8]``, scan hop           +659.0     +26.8
==================  ==========================================  =========  =========

Every changed net keeps at least +33.5 ps of setup at SS and +21.9 ps of
hold at FF in the functional mode, and the same hold in the shift mode.
The new paths between the clocks keep wide margins: ``status_clear[5]``
into ``clk_pix`` and ``status[5]`` into the read data. By clock group
(``make e-clock-groups``), revision E's worst slack at SS is the same as
revision D's within 0.4 ps in every group but ``clk_pix`` to ``clk_reg``,
whose setup fell from +427.9 to +371.7 ps with the new path from
``status[5]`` into the read data, and the ``clk_reg`` inputs, +171.1 ps of
setup and +27.2 ps of hold (D: +167.9 and +28.9).

6 DRC
=====

Sign-off's DRC judges 160 windows of 9.81 x 9.81 um a draw. Beside the
main draw of run 16b, five draws of the DRC check alone ran on the same
layout with seeds 2 to 6 (``make e-drc-draw SEED=N``, each with its own
``--out``), the most that the plan allows. All six passed, with 0
violations:

.. code-block:: text

   read  build/signoff/mcif_e/drc: 160 windows, 160 not judged before
   read  build/signoff/mcif_e_seed2/drc: 160 windows, 65 not judged before
   read  build/signoff/mcif_e_seed3/drc: 160 windows, 32 not judged before
   read  build/signoff/mcif_e_seed4/drc: 160 windows, 29 not judged before
   read  build/signoff/mcif_e_seed5/drc: 160 windows, 24 not judged before
   read  build/signoff/mcif_e_seed6/drc: 160 windows, 15 not judged before
   judged 325 of 800 windows of 9.81 x 9.81 um

   area                       windows judged   not judged (column, row)
   crossbar, densest                8      8   none
   macro channel crossings         28     24   (3,9) (9,10) (12,11) (14,11)
   changed by the ECO              42     32   (16,19) (18,13) (18,14) (18,15) (18,16) (19,12) (19,13) (19,14) (21,8) (24,9)

The change's cells and wires touch 42 windows, and 32 of them were judged
(``make e-drc-windows``). The ten left lie on the long wires between the
register block and the filter (column 18 and 19) and beside the read data
registers (row 19). The router's own check of the whole layout found no
marker.

7 Checks
========

``make checks-e`` ran the nine project checks of revision E on the
layout and on run 16b's reports. The first pass failed ``check-e-clocks``
because its clock reports were missing: a rerun of the change stage had
emptied its folder after ``make views-e`` wrote them. With the reports
written again (``make views-e``, which remade nothing else) all nine
passed:

=====================  ==============================================================
Check                  Result
=====================  ==============================================================
``check-e-floorplan``  10 of 10, the 14 macros in revision D's places, 16 chains of
                       740 to 742 flops, 42 spare flops left out
``check-e-vt``         SLVT 0.67 % of 48,500 cells
``check-e-cg``         ``clk_pix`` 95.6 %, ``clk_reg`` 62.2 %, the five used spare
                       flops ungated by design
``check-e-scan``       11,845 flops in chains, 1,492 shift edges, 0 mismatches
``check-e-reset``      12 of 12 control outputs known after reset
``check-e-ir``         VSS 0.99 %, VDD 0.62 % at SS
``check-e-clocks``     ``clk_reg`` against ``clk_pix`` mean arrival +0.4 ps at SS,
                       +6.4 ps at FF
``check-e-spares``     the record and spare list rebuilt from the layouts equal the
                       committed ones; farthest logic cell 22.98 um from a free cell
``check-e-masks``      differs from revision D on M2, V1, V2, M3, V3 and M4 alone
=====================  ==============================================================

``make bench-e`` passes all 12 runs on revision E's RTL, and
``make mutants-e`` finds all 35 mutants of the change caught.

8 Hand-off Check
================

``make check-handoff-e`` took 2 minutes 34 seconds. The pins pass 5 of 5
and the signed-layout guard passes. The port-by-port comparison with
sign-off's timing fails 27 of 72 group checks, on the same ports and by
about the same amounts as revision D's (Run 17: Release 1.3). The worst
are the hold of the AXI read data, which the slow model reads up to
57.7 ps optimistic (``s_axi_rdata[11]``), and the register ports' setup,
from -34.5 ps (``s_axi_bready``) to +30.7 ps (``s_axi_wready``). Compared
group by group, as release 1.2 did, every group agrees within -8.7 and
+3.6 ps at SS. These failures stay listed.

8.1 Setup at SS Below Revision D's
----------------------------------

Revision E's setup at SS is 9.133 ps on revision D's worst path, from
``u_reset_pix.stage2`` to the clock gate ``u_line_store.u_pack_gate.u_icg``,
where revision D's is 9.370 ps. No changed net lies on that path. The two
sign-off path reports differ only in the launch clock: the leaf net
``clknet_leaf_12_clk_pix`` has 13.983 fF of wire capacitance in revision E
and 13.734 fF in revision D. The 0.249 fF is ground capacitance on its M6
branch to ``clkbuf_leaf_29`` and ``clkbuf_leaf_32`` at y = 79.312 um, x =
176.1 to 185.4 um, from three new nets of the change routed on M4 beneath
it (``eco_status_reset``, ``eco_recent_n`` and ``eco_older_n``, which
shield parts of that branch from the layers below: -0.158, -0.104 and
-0.042 fF of their own coupling taken one at a time). It delays the launch
clock at ``u_reset_pix.stage2`` by 0.236 ps; the capture clock is
unchanged, and the spare flops that the change used add no load to a clock
pin, since their clock pins were connected in revision D already.

9 Open
======

* The hand-off models' port timing, section 8.
* DRC is sampled: the windows that the draws left are listed in section 6.
* Setup at SS is +9.1 ps and hold at FF +2.8 ps, as in revision D.
* The pruning keeps a wire branch that still joins two pins. Its overlap
  test runs after routing and found none; it was seen to find one on the
  pruned wires before routing (design review, E3).

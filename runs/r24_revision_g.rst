..
   ===========================================================================
   r24_revision_g.rst : layouts and sign-off runs of revision G
   ===========================================================================

==========================
Run 24: Revision G
==========================

1 Layouts
=========

Revision G is revision F with each SRAM's clock gated by its chip enable,
laid out anew on revision F's floorplan with the hold plan of the physical
design plan, section 15.5. Every layout used 8 threads and every sign-off
run 8 jobs, from the build folder of the development tree. The layouts
24a, 24b and 24d ran on the working tree between commits, with the
changes the table names; 24c is commit 6389013 and 24e is commit
ec71203's flow, built twice with the same result. The sign-off run of 24d
and the first of 24e read a build folder that a layout was rebuilding and
gave errors in ``size``, ``equiv`` and ``gatesim``; 24d's run still showed
the failures below, and 24e was signed off again alone. The table below
gives the five layouts.

======  ==========================================  ===========  ==========  ======  ========  ===============================
Layout  Change                                      Setup SS     Hold FF     Hold    Cell      Result
                                                    (layout /    (layout /   cells   area
                                                    sign-off)    sign-off)           (um2)
======  ==========================================  ===========  ==========  ======  ========  ===============================
24a     Gate in the leaf's place, revision F's      +12.2 /      +8.5 /      1,932   8,503.5   FAIL: ``slack`` (-1.1 ps),
        step (mean less 20 ps), margin 12 ps at     -1.1         +8.2                          ``port_buffers``
        every stage                                                                            (``s_axi_rready``), area,
                                                                                               ``record``; 67.00 mW
24b     SRAM uncertainty in the hold session        +12.1 /      -8.4 /      1,295   8,452.7   Not signed off: 17 buffers
        only, leads over the earliest register      --           --                            put behind delay cells at
        (15 ps), margin 20 ps, input buffers                                                   ports broke SS setup
        restored
24c     Margin 5 ps on estimated wires and 20 ps    +20.3 /      +6.6 /      1,051   8,455.3   FAIL: ``record`` alone;
        on extracted ones, lead 45 ps, delay        +10.2        +2.5                          67.04 mW
        cells count as port buffers
24d     ``ICGx8DC`` with constants from the kit's   +18.2 /      +4.7 /      1,983   8,504.6   FAIL: ``clocks`` (port skew
        tables, post-route sizing of late gated     --           -0.3                          46.4 ps at SS), ``slack``
        branches' leaves, SRAM margin 10 ps                                                    (``bank_ce[1]`` to ``ce_in``),
                                                                                               area; withdrawn
24e     Layout 24c with the SRAM margin at 10 ps    +22.7 /      +6.6 /      1,004   8,449.1   ``SIGNOFF PASS`` with
                                                    +5.6         +5.5                          ``--record``; 67.04 mW
======  ==========================================  ===========  ==========  ======  ========  ===============================

The sign-off run of layout 24e, with ``--record``, ends:

.. code-block:: text

   figures: ... cell_area_um2=8449.1 wire_length_um=5.0427e+05 power_mw=67.036
            period_ns=0.7014 setup_slack_ns=0.005588 hold_slack_ns=0.005522 ...
   SIGNOFF PASS mcif_g: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

2 Causes and Fixes
==================

Layout 24a placed ``u_frame.in_valid`` at the foot of the west band, 190 um
from the line store it feeds, and placement missed by 205.9 ps with ideal
clocks. The tree stage's repair closed it. Its sign-off run failed setup by
1.1 ps on a path from a luma hold register to a row's word register, whose
extracted loads read 4 to 11 % larger at sign-off than in the layout tool
(+14.3 ps there), and ``port_buffers``, since the repair after the tree
had taken out the buffer behind ``s_axi_rready``. The stage's repair margin
of 12 ps on the placement's estimates also gave 334.4 um2 of repair
buffers against revision F's 286.0, and the area goal was missed by 3.5
um2. The fixes: the repair margin is 5 ps on estimated wires and 20 ps on
extracted ones, and an input port whose net reaches anything but buffers
and delay cells gets a buffer again after each repair.

The hold uncertainty at the SRAMs' clock pins replaced the clock's setup
uncertainty there (design review G1), so from 24b on it is set in the hold
session alone, with the setup value beside it. The first restorer of port
buffers took delay cells for logic and put 17 buffers behind them, which
broke setup at SS in 24b; from 24c on, delay cells count as buffers.

The SRAM clock step of 24a aimed at the clock's mean less 20 ps.
``scripts/sram_gate_delays.tcl`` measured the gate and its wire at 61.6 ps
and 0.38 ps/um from the gate's clock pin; against the feed arrivals the
step reads at the tree stage the finished arrivals fit 50 ps and
0.36 ps/um. Three gates of 24a stood 33 um from their feed, held in their
module's region, and the step now takes a moved gate out of its region.
From 24b the step aims ahead of each SRAM's earliest write register: 15 ps
left 560 delay cells at the write data (24b), 45 ps left 343 (24c). The
step reaches its aim only where a feed lies within 120 um, and on 24e the
leads are +8.4 to +26.8 ps at SS and -8.9 to +15.5 ps at FF.

Layout 24c read +2.5 ps of FF hold at sign-off into ``g_luma[7]``, whose
clock arrives through 116 um of wire at 126 ps of slew, where the layout
tool had at least +10.4 ps. Layout 24d tried ``ICGx8DC`` with constants
taken from the kit's tables and sized the leaves of late gated branches
after routing; it clocked three SRAMs up to 41 ps after their earliest
register and put the port registers 41.4 ps after the mean, and was
withdrawn. Layout 24e is 24c with 10 ps of extra hold margin at the SRAMs
in place of 7 ps, and reads +5.6 ps there at sign-off (``make
check-g-sram-hold``).

3 Power, Area and Hold
======================

The table below splits the power of revision F (run 21) and revision G
(24e) by kind, from ``make power-split-g``.

========================================  ===========  ===========
Part                                      Revision F   Revision G
========================================  ===========  ===========
Total at SS (mW)                          120.96       67.04
SRAM clock pins, Liberty energy           53.69        1.90
Fixed macro figures                       40.00        40.00
Leakage (SRAMs 1.80 mW in both)           2.48         2.02
Clock network (tree buffers and gates)    5.77         5.67
Hold cells                                0.35         0.05
Cell area (um2)                           8,607.9      8,449.1
Hold cells                                4,573        1,004
========================================  ===========  ===========

Revision G's hold cells by class (``make check-g-hold-cells``) are 238 to
242 at scan hops, about 170 between ``clk_pix`` registers (revision F:
3,052), 100 to 144 between the clocks and 343 to 376 at the SRAMs' inputs
across 24c and 24e. Revision G's own testbench counts 0.810 macro clock
edges per input pixel on ``g_workload`` (luma 0.583, chroma 0.167, vectors
0.060), the plan's figure for that workload.

4 Checks
========

On 24e the project checks of revision G pass but one:

.. code-block:: text

   clk_pix flop leaf spread 73.7 ps, bound 60.0 ps   FAIL
   port registers -17.5 to +22.0 ps from the flops' mean, bound 25.0 ps   ok
   slow   leads +8.4 to +26.8 ps, bounds -10.0 to +60.0 ps
   fast   leads -8.9 to +15.5 ps, bounds -10.0 to +60.0 ps
   cell area 8449.1 um2 in 49826 cells, bound 8500.0 um2   ok
   hold cells 1004, bound 2500   ok
   worst at data and address +5.6 ps, bound +5.0 ps

The SS leaf spread stays a listed miss (design review P1).

5 Model Writer
==============

The ``handoff:models`` row was tried again on layout 24e, SS, functional
mode (``scripts/writer_derates.tcl``, ``scripts/compare_model_arcs.py``):
the models written with and without the constraints' derates have the same
162 clock-to-output arcs, while all 89 setup, 87 hold and 3 pulse-width and
period arcs differ. The writer still leaves the derates off those arcs, and
the row stays.

6 Equivalence and Hand-Off
==========================

``make equivalence-g`` proved revision G's synthesized netlist equivalent
to revision G's RTL, the SRAM gates included, with ``scan_en`` held at 0
(``EQUIVALENT``); sign-off's ``equiv`` check took the final netlist against
that netlist. ``make handoff-g check-handoff-g`` wrote revision G's
hand-off folder from the parasitics of 24e's sign-off run and checked it:

.. code-block:: text

   check_handoff pins: 5 passed, 0 failed
   PASS signed layout: build/rev_g/finish/mcif.odb is the hand-off's, ...
   check_handoff timing: 73 passed, 0 failed
   check_handoff tree: 6 passed, 0 failed
   check_handoff chip: 72 passed, 0 failed

The chip-context comparison ran on chip constraints without the block's
derates, with the stand-in chip taking them from the hand-off's
constraints; revision F's folder, written again, gave the same 73 and 72
passes. No integrator trial of revision G's folder at SS and FF was run.

7 Not Checked
=============

Layout 24e was not run at another thread count, and no release run of
version 1.6 was made. The tree stage's late
gated branches at SS were not brought under the 60 ps bound, and the
setup gap between layout and sign-off has no check of its own.

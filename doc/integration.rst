..
   ===========================================================================
   integration.rst : chip integration notes for mcif
   ===========================================================================

=========================================
Panzhihua-MCIF Chip Integration Notes
=========================================

1 Placement in the Chip
=======================

``mcif`` is a hard block between the frame-rate converter and the panel
output stage. Its outline is an L with a bounding box of 392.58 x 196.29 um
(77,060 um2). The north-east quarter, x above 196.29 um and y above
98.145 um, is left free for the converter's vector cache. No row, cell,
wire, via or pin of the block enters that quarter on any layer, power
included, and the abstract's obstructions cover the L alone, so the chip
may place and route over the quarter on every layer. The derivation of the
outline is in the Physical Design Plan, section 1.

2 Clocks
========

The chip's clock generator must provide the clocks listed below.

==============  =========  ===================================================
Port            Frequency  Requirement
==============  =========  ===================================================
``clk_pix``     1.188 GHz  Pixel clock, one pixel per clock
``clk_reg``     594 MHz    ``clk_pix`` divided by two, rising edges aligned
==============  =========  ===================================================

The two domains are timed together inside the block, with no
synchronizers between them. The skew between the two clock ports, measured
at the block's pins, must stay within 20 ps in either direction. The block
was closed with these 20 ps added to the setup and hold uncertainty of every
path between the clocks. In scan shift both ports are driven at 100 MHz.
Revision F, the 4K144 speed grade, takes 1.4256 GHz and 712.8 MHz with the
same rules (section 13).

3 Resets
========

``rst_pix_n`` and ``rst_reg_n`` are asynchronous at the pins and
synchronized inside, each in its own domain. Each clock must run while its
reset is low, and a reset acts two clock edges after it is sampled. The
cycle-by-cycle behaviour is in the interface specification, section 6.
``rst_reg_n`` is the AXI interface reset, so the AXI master must be reset
with it.

A reset of the pixel domain alone drops ``vo_valid`` and ``mv_ready``,
empties both vector banks and clears the status, keeps the register file,
and waits for the first ``vi_sof`` after it ends. A reset of the register
domain alone returns the registers to their defaults and holds every AXI
ready and valid output low, while the pixel domain runs on with its shadow
copy until the next ``vi_sof`` loads the defaults (Functional
Specification, section 10).

4 Neighbours
============

The frame-rate converter must meet the rules below, which the block
relies on.

* It sends the first vector word of a frame only after the frame's
  ``vi_sof``, in raster order, ``WIDTH`` / 8 words per block row.
* It leaves ``mv_valid`` low for at least 16 clocks before each ``vi_sof``.
* It holds a word on the link until ``mv_ready`` takes it.

The video source must keep at least 40 clocks of horizontal blanking and a
line period of at most 32,767 clocks, and
a vertical blanking long enough for the three flush lines (functional
specification, section 7.4). The panel output stage receives ``vo_*`` with
no back-pressure.

5 Pin Order and Port Timing
===========================

Each revision has its own pin order, in the files of the table below. They
give the same ports in the same order on every edge but the one of video
out. Revision C keeps the pins of revision B.

==========  ====================  ===========================================
Revision    Pin order             Video out
==========  ====================  ===========================================
A           ``pins/mcif_a.pins``  M4, east edge below the notch
B           ``pins/mcif_b.pins``  M7, east end of the south edge
C           ``pins/mcif_b.pins``  M7, east end of the south edge
==========  ====================  ===========================================

The port budgets of the table below give the time outside the block, and
count from the mean clock arrival at the block's registers. Every minimum
delay is 0. Revision C has the budgets of revision B.

==================  ==================  ==================
Ports               Revision A          Revision B
==================  ==================  ==================
``vi_*``            337 ps              421 ps
``mv_*``            380 ps              380 ps
``vo_*``            337 ps              421 ps
``s_axi_*``         760 ps              760 ps
==================  ==================  ==================

The table below gives the block's worst slack at its ports in the
functional mode, setup at SS and hold at FF, from the sign-off runs of
both revisions (run 25). A hold slack is the margin that the chip may
spend on its own side of the port: an input may change that much before
the mean clock arrival, and an output holds that much longer than the
budget's minimum of 0 ps.

==================================  =========  =========  =========  =========
Ports                               Setup A    Hold A     Setup B    Hold B
==================================  =========  =========  =========  =========
Inputs on ``clk_pix`` (vi, mv)      +165.3 ps  +14.7 ps   +165.4 ps  +14.5 ps
Inputs on ``clk_reg`` (s_axi)       +295.1 ps  +13.0 ps   +295.1 ps  +13.0 ps
Outputs on ``clk_pix`` (vo, mv)     +188.2 ps  +44.9 ps   +188.1 ps  +44.1 ps
Outputs on ``clk_reg`` (s_axi)      +443.5 ps  +80.0 ps   +443.5 ps  +80.0 ps
==================================  =========  =========  =========  =========

Revision C has the port slack of the table below (run 25). The new
register logic loads the AXI inputs, so they lose 83.1 ps of setup and
1.7 ps of hold against revision B.

==================================  =========  =========
Ports                               Setup C    Hold C
==================================  =========  =========
Inputs on ``clk_pix`` (vi, mv)      +164.2 ps  +15.1 ps
Inputs on ``clk_reg`` (s_axi)       +212.0 ps  +11.3 ps
Outputs on ``clk_pix`` (vo, mv)     +188.2 ps  +43.6 ps
Outputs on ``clk_reg`` (s_axi)      +442.6 ps  +78.6 ps
==================================  =========  =========

Hold inside the block is closed with +5.2 ps at FF, on the write data of a
line-store SRAM, in revisions A and B, and with +3.5 ps in revision C
(run 25). Flat timing of the chip with the
block's netlist may read hold inside the block a few ps worse than the
block alone, so the chip team should time the block flat at FF before tape
out.

6 Power
=======

The block has one supply pair, ``VDD`` and ``VSS``, at 0.63 V at the slow
corner. Sign-off gives 108.0 mW at SS on the workload of the testbench
(run 25), of which 86.6 mW is in the 14 SRAMs, 4.7 mW in the clock tree
and 2.5 mW leakage. The SRAM figures come from their typical-only views and
from the macro power given in the sign-off configuration (3 mW for each
256 x 128 macro and 2 mW for each 256 x 64 macro), so the total and the IR
drop are estimates until the memories have characterised views. Glitch
power is left out, as the activity comes from a run without cell delays.
Revision C gives the same 108.0 mW and the same drop (run 25).

The block is fed from bumps on its M9 straps. The analysis assumes a bump
of each rail every 50 um, each a 16 um square pad landing on the M9 straps,
which the chip's bump plan must provide. The landings are listed in
``signoff/mcif_bumps.toml``. The static drop inside the block is 1.46 %
(9.20 mV) on VSS and 1.15 % (7.25 mV) on VDD, at cells in the top row near
x = 87 um (run 25). The limit of 3 % per rail (18.9 mV) holds from the
supply to the cells, and the drops of the levels add. With the block's
1.46 % from the bumps down, the chip's grid and package above the bumps
may take at most 1.54 % (9.7 mV) of each rail. M8 and M9 carry power only.

7 Scan
======

The block has 16 scan chains between ``scan_in[15:0]`` and
``scan_out[15:0]``, shifted at 100 MHz with ``scan_en`` high and both clock
ports driven with their rising edges together. Clock gates open and the
SRAM chip enables are held off while ``scan_en`` is high. The chains hold
739 or 740 flops, so a full load takes 740 shift cycles. Chain 6 shifts the
148 ``clk_reg`` flops first and then 591 ``clk_pix`` flops, through one
lockup latch (``scan_lockup_6``) that is transparent while ``clk_reg`` is
low. In revision C chains 6 and 7 hold 747 and 744 flops, with 152
``clk_reg`` flops ahead of the latch, so a full load takes 747 shift
cycles (Functional Specification, section 11). The crossing therefore holds for up to half a shift period of skew
between the two clock ports. Every other chain holds ``clk_pix`` flops
only. The flow's chain record (``mcif.scan_chains.tsv``) lists the flops of
each chain in shift order, and each flop inverts, since the scan flops
have only a QN output.

``scan_en`` is timed in scan shift like every other port: the chip must
settle it within 4.0 ns of the mean clock arrival at the block's
registers, and the block takes the rest of the 10 ns period. Inside the
block it reaches the scan enables of the flops, the test enables of the
clock gates and, through the blocking of the chip enables, the SRAM pins.
The table below gives, for each revision, its worst setup and hold slack
with those budgets, its latest arrival from the port at any of those pins
at SS and its earliest at FF, on the parasitics of the release sign-off
runs (``make scan-enable``, run 25). A chip that changes ``scan_en``
between the last shift edge and the capture edge must leave it the latest
arrival of the table after its own delay to the port.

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

8 Revision B
============

Revision B is an ECO on the routed revision A layout that moves the 23
video out pins. The table below gives its record against revision A.

=================================  ========
Figure                             Value
=================================  ========
Pins moved                         23
Nets rerouted                      23
Cells added                        0
Cells moved                        0
Cells resized or removed           0
Netlist, clock tree, placement     unchanged (sign-off frozen check)
=================================  ========

9 Revision C
============

Revision C adds the register ``REL_MIN`` at 0x02C (interface specification,
section 5.3). A block vector whose reliability is below it is not filtered.
At its reset value 0 the block's output equals that of revisions A and B,
so software written for them runs unchanged, and 0x02C answers OKAY where
A and B give DECERR. Revision C is an ECO on the routed revision B layout,
with revision B's pins, pin order, budgets and outline. The table below
gives its record against revision B.

=================================  ========
Figure                             Value
=================================  ========
Registers added                    12 (``REL_MIN``, its shadow and line copies)
Registers whose logic changed      13
Cells added                        173
Cells removed                      43
Cells moved or resized             0
Nets routed again                  923
Clock tree, pins, outline          unchanged (sign-off frozen check)
=================================  ========

The new registers hang on existing clock leaves, so the clock tree gains
12 sinks and no cell. Sign-off counts 927 nets with changed wiring, the
923 that the ECO routed again and neighbours that the router moved
(run 25). The
port slack of revision C is in section 5.

10 Hand-off Views
=================

``make handoff`` gathers the views of each revision in
``build/handoff/mcif_a``, ``build/handoff/mcif_b``,
``build/handoff/mcif_c``, ``build/handoff/mcif_d``,
``build/handoff/mcif_e`` and ``build/handoff/mcif_f``. Each folder has a
``manifest.txt`` that gives every file with its SHA-256 checksum and the
make stage that made it. The files are listed in the table below.

============================  ==============================================
File                          Contents
============================  ==============================================
``mcif.odb``, ``mcif.def``    Routed layout, in the layout tool's database
                              and as DEF
``mcif.gds``                  Final GDS
``mcif.lef``                  Abstract, with the notch left free
``mcif.v``                    Final netlist, without fill
``mcif_CORNER.lib``           Timing model of the functional mode
``mcif_shift_CORNER.lib``     Timing model of scan shift
``mcif_*CORNER.arrival``      Clock arrival at the registers of that model
``mcif_CORNER.spef``          Parasitics
``mcif_func.sdc``             Functional constraints as the layout wrote them
``mcif_shift.sdc``            Scan shift constraints as the layout wrote them
``mcif_*CORNER_chip.sdc``     Constraints of that model as a chip applies
                              them to a model instance
``mcif_a.pins``               Pin order (``mcif_b.pins`` for revisions B
                              to F)
``mcif.spares.tsv``           Spare cells and their places (revisions D
                              to F)
============================  ==============================================

CORNER is ``slow`` (SS), ``typical`` (TT) or ``fast`` (FF). Each model
is written for one mode and one corner in a session of its own, from the
parasitics that the revision's sign-off run extracted for that corner
(``mcif_CORNER.spef`` is a copy of them), and without the boundary driving
cells, so that no arc holds the driver of the clock port. The model step
then puts the block's on-chip variation derates on the clock-to-output and
clock-tree arcs, which the layout tool's writer leaves underated, gives
the reset inputs the arcs of ideal clocks (physical design plan, section
13), and moves the setup and hold arcs of every input for the driving
cell of the constraints (section 10.4). The platform has one set of
extraction rules for every corner, so the three ``mcif_CORNER.spef``
files of a folder are the same file, with the same checksum in its
manifest, and the corners differ by their cell libraries alone. A chip
uses the models as follows:

- Derates: every arc carries the block's derates, so the chip sets
  ``set_timing_derate -early -cell_delay 1.0`` and ``-late -cell_delay
  1.0`` on the model cell, and keeps its own derates for its own cells.
- Clocks: the chip drives ``clk_pix`` and ``clk_reg`` from its own tree
  and propagates its clocks; the model's clock-tree arcs add the block's
  own insertion from the clock pin, so no latency is set on the block's
  clock pins. The chip's clock slew at the pins applies.
- Drivers and loads: the tables are indexed by the input slew that the
  chip's driver gives and by the total load on the output, the chip's
  wire and pins. The port budgets of section 5 assume a ``BUFx4`` driver
  and a 10 fF load, and the setup and hold arcs of the inputs are
  corrected for that driver (section 10.4).
- Resets: ``rst_pix_n`` and ``rst_reg_n`` are timed with the block's bound
  as ``set_max_delay`` with ``-ignore_clock_latency`` and a false path for
  hold, as in the hand-off constraints.
- Corners: each corner is timed in a session of its own, with the
  model and the kit's libraries of that corner alone.
- Constraints: the hand-off constraints name registers inside the block
  as ``-reference_pin`` of every external delay and set ``current_design``,
  neither of which exists on a model instance, and their driving cells
  name the slow library. ``mcif_CORNER_chip.sdc`` and
  ``mcif_shift_CORNER_chip.sdc`` (written by ``scripts/chip_constraints.py``)
  hold the same constraints for a model instance. Each external delay is
  moved by that model's mean clock arrival from its ``.arrival`` file
  (added for an input, subtracted for an output), the reference pins and
  ``current_design`` are dropped, the driving cells lose their library,
  and the block's ``set_timing_derate`` lines are left out, since the
  model's arcs carry those derates and a chip applies its own. These
  files are what the chip-context comparison of section 10.2 times.
- Clock definitions: the chip's clock generator divides ``clk_reg`` from
  ``clk_pix`` with rising edges aligned. The chip defines ``clk_reg`` as a
  generated clock at the divider's output, with the chip's ``clk_pix``
  source as master, and both clocks reach the block's pins through the
  chip's tree. The ``create_clock`` and ``create_generated_clock`` lines
  of the chip constraints define the clocks at the block's own pins and
  serve a wrapper whose ports are the block's, as in section 10.2. A chip
  replaces them by its own, keeps the uncertainty lines, and keeps the two
  clock pins within the 20 ps skew of section 2.

The port budgets of section 5 count from the mean clock arrival at the
block's registers, which a timing model cannot carry. The ``.arrival``
files give it for each clock, as the mean early and late arrival from the
clock pin with the boundary driver of the constraints. The table below
lists them for the functional mode of revision A. Revision B has the same
figures. Revision C has 11,702 ``clk_pix`` and 152 ``clk_reg`` registers,
with the arrivals of the table below.

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,694     244.2       283.4
``clk_reg``   SS      148        248.9       286.1
``clk_pix``   TT      11,694     178.0       205.8
``clk_reg``   TT      148        185.0       211.8
``clk_pix``   FF      11,694     141.4       162.9
``clk_reg``   FF      148        147.8       168.7
============  ======  =========  ==========  ==========

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,702     244.2       283.4
``clk_reg``   SS      152        249.4       286.6
``clk_pix``   TT      11,702     178.1       205.9
``clk_reg``   TT      152        185.5       212.2
``clk_pix``   FF      11,702     141.4       162.9
``clk_reg``   FF      152        148.1       169.0
============  ======  =========  ==========  ==========

10.1 Check of the Timing Models
-------------------------------

``make check-handoff`` times each model as a black box with these
arrivals. An input budget then starts at the late arrival for setup and
the early one for hold, and an output budget ends at the late arrival for
setup and the early one for hold, as sign-off's timer ends it.
The reset bounds ignore clock latency, so the slack of a reset is moved by
the early arrival of its clock instead. The worst setup and hold slack of
every port other than the clocks is compared with a reference from the
layout itself.

The reference is sign-off's own timing of the revision's layout. The open
timer that sign-off runs is loaded as sign-off loads it, from the files
that the revision's sign-off run left in its folder
(``build/signoff/mcif_d`` for revision D): its export of the layout, the
parasitics of the corner, and the corner's libraries in all three
threshold voltages, with sign-off's own copies of the flop libraries. The
constraints of the mode are those of the model, read after the parasitics
with the clock tree taken as built, and the parasitics are read again
after them. Each corner is timed in a session of its own. The slack of an
input is that of the worst path from it, and the slack of an output that
of the worst path to it, over every register that the port reaches. A
net that has a load but no parasitics stops the run. The layout tool's
timer is not used, because it counts an output budget from its register's
clock on the capture side and gave revision D's outputs 31.7 ps less
slack than sign-off.

The comparison is made port by port. At each port the model may read at
most 10 ps more slack than the reference, because an optimistic model can
hide a miss at the chip, and at most 20 ps less. A port that one side
times and the other does not fails, and so does a port that neither side
times unless it is on the list of ports that no path reaches
(``doc/mcif_untimed_ports.txt``: ``s_axi_araddr[1:0]``,
``s_axi_awaddr[1:0]``, ``s_axi_wdata[31:12]``, ``s_axi_wstrb[3:2]`` and
``scan_en``), and a listed port that either side times. The port groups in the table below
only summarize the result. For each group and check, the output gives the
worst port on either side and the port difference nearest its bound, and
then lists every port that fails. Every port other than the clocks must
belong to a group.

============  ==============  ===============================================
Group         Ports           Modes compared
============  ==============  ===============================================
video_in      ``vi_*``        Functional and scan shift
vector        ``mv_*``        Functional and scan shift
video_out     ``vo_*``        Functional and scan shift
register      ``s_axi_*``     Functional and scan shift
scan          ``scan_*``      Scan shift (the functional mode must time none)
reset         ``rst_*``       Functional and scan shift, setup only
============  ==============  ===============================================

The sign-off report vouches for the layout. Its verdict must be PASS, the
DEF that it passed must be the one in the manifest of the hand-off folder,
the revision's database must have the checksum that the manifest gives,
and every port report must name the layout and parasitics of that sign-off
run. Those files must be older than the sign-off report and the port
reports newer, so that a sign-off run that starts again while the check
reads its folder fails the check. Sign-off's own list of paths is not the
reference, because it keeps only the worst path of each register. At
revision D's ``mv_ready`` register that path starts at the reset
synchronizer, so the list had no path from ``mv_valid``.

10.2 Chip-Context Comparison
----------------------------

``make check-handoff`` also times the block as the chip does. A wrapper
top, ``mcif_chip``, has the block's ports, each wired to one instance
``u_block``. The constraints are the chip constraints of the hand-off
folder (``mcif_CORNER_chip.sdc``, section 10), with each external delay
counted from the block's mean clock arrival, the chip's neighbours being
clocked there, with the ``BUFx4`` drivers and 10 fF loads of the
constraints and the requirements' derates. Both reports name that file,
and the comparison fails on a report timed under another. The wrapper is timed once with the model, derate 1.0 on the model
cell, and once with the block's final netlist and the parasitics of its
sign-off run, read under the instance path, with the port nets read as
nets of the top. Each mode and corner is a session of its own in the open
timer that sign-off runs. Each port's worst setup and hold slack must
agree between the two within +10 ps (model optimistic) and -20 ps, with
no port left out. ``make check-handoff-probes`` runs both comparisons on
revision E's hand-off folder with its models made wrong on purpose in six
ways. The table below lists them. A probe passes only if the comparisons
that it aims at fail with the fault given (both port comparisons, or the
clock-tree comparison of section 10.3 for the tree probe, and all three
for swapped derates), every comparison runs to its summary, and the pins
and the signed-layout guard pass.

===================  ==========================================  ====================
Probe                Model                                       Fault required
===================  ==========================================  ====================
``slow-early``       Early clock-to-output arcs 10 % slow        Optimistic hold
``drop-port``        Arcs of ``vo_data[3]`` removed              ``vo_data[3]``
``late-underated``   Late clock-to-output and combinational      Optimistic setup
                     arcs without the late derate
``tree-underated``   Clock-tree arcs without their derates       A clock-tree arc
                                                                 beyond +/-10 ps
                                                                 (section 10.3)
``swapped-derates``  Early arcs with the late derate, late arcs  Optimistic setup
                     with the early one                          and hold
``writer-resets``    Reset arcs of the writer's model, clocks    ``rst_pix_n`` or
                     propagated                                  ``rst_reg_n``
===================  ==========================================  ====================

In run 20 (commit 956a326, on the hand-off folder of revision E from
run 19) all six probes passed. The port probes failed both port
comparisons on up to 438 ports (``slow-early``, up to +74.71 ps), and
``tree-underated`` failed the clock-tree comparison on 22 of 48 arcs
(up to -15.45 ps) while both port comparisons passed it. At FF a tree
derate of 5 % stays inside the bound (-9.02 ps at most), so a model wrong
in that way at FF alone would pass.

10.3 Clock-Tree Arcs
--------------------

Port slack is set by the setup, hold and clock-to-output arcs alone, so
neither port comparison reads the clock-tree arcs (``min_clock_tree_path``
and ``max_clock_tree_path`` on ``clk_pix`` and ``clk_reg``), which give a
chip's clock tree the block's insertion. ``make check-handoff`` compares
them with the clock latency that sign-off's timer gives the layout: a
session of each mode and corner, loaded as in section 10.1 but with the
constraints' driving cells left out, since the arcs start at the block's
clock pin after the chip's driver, reads the timer's clock latency
report (earliest and latest register clock pin, macros and clock gates
included, each edge) of every clock defined on a port. Each arc of the
model, read at the port slew of that session, must agree with it within
+/-10 ps: a clock-tree arc has no safe side, since the chip balances its
tree against it. An arc missing on either side, or a line of the report
that is not read, fails the check.

10.4 Input Arcs
---------------

A model gives each input pin its port net as one lumped capacitance, and
the layout tool's writer characterizes the setup and hold arcs with a ramp
at the pin, so the arcs hold the net's delay from that ramp. A chip's
driver sees the whole capacitance, without the net's resistance. Where an
input buffer stands far from its pin, the model therefore reads the path
from the input too long, which makes hold optimistic and setup
pessimistic. In revisions A to C the port net of ``s_axi_araddr[5]`` has
22.59 fF. At SS, behind the ``BUFx4`` of the constraints, sign-off's timer
gives the driver and the net 44.35 ps to the input buffer. A chip computes
33.14 ps into the lumped pin (slew 68.04 ps), the model's arc adds
19.97 ps of net from that ramp, and the buffer takes 2.8 ps longer at the
slower slew, so the model's minimum path was 11.6 ps longer than the
layout's.

The model step corrects the setup and hold tables of every input for
``BUFx4_ASAP7_75t_R`` with no input slew, the driving cell of the
constraints. A second session of each mode and corner
(``scripts/port_drive.tcl``), loaded as the view session, takes the worst
slack of each input, data edge, check and capturing clock twice: without
driver, as the writer times the model, and with the driving cell on the
port net and its parasitics. ``scripts/correct_model.py`` then computes
the slack that a chip reads from the model behind the same cell. That is
the slack without driver, plus (hold) or minus (setup) the cell's delay
into the pin's capacitance less its delay into no load, times the early or
late derate, and less the change of the model's own table from zero slew
to the cell's slew at the pin. Hold takes the low end of the pin's
capacitance range and setup the high end, as the timers do. The
difference between this slack and the slack with the driver is added to
every entry of the table, and the step stops if an arc of the model has no
slack of the session or a slack of the session has no arc. The pin
capacitance stays as written. An effective capacitance small enough to
make up 11.6 ps would hide most of the net's load from the chip's checks
of its driver (capacitance, slew and power), while the arcs would still
hold the net's delay.

Every input moves, hold up and setup down. The table below gives the
largest moves at SS, which are the same in both modes.

========  =====================  =========  ==========
Revision  Input                  Hold (ps)  Setup (ps)
========  =====================  =========  ==========
A, B      ``s_axi_araddr[5]``    +11.58     -13.03
A, B      ``s_axi_awaddr[9]``    +10.59     -12.15
C         ``s_axi_araddr[5]``    +11.53     -12.98
D, E      ``s_axi_wdata[8]``     +6.26      -6.98
========  =====================  =========  ==========

The offsets are exact for this driver alone. A chip that drives the AXI
inputs with another cell sees an error of its own on the inputs with long
port nets, and it is largest where the table above is largest.

The hand-off checks were run on the layouts and sign-off runs of release
1.4, first with the folders of that release and then with folders whose
models the corrected step wrote again. The table below gives the two
ports that failed, at SS, where both modes read the same (model - layout,
sign-off comparison / chip-context comparison).

========  ===================  =====  ===============  ===============
Revision  Port                 Check  Before (ps)      After (ps)
========  ===================  =====  ===============  ===============
A, B      ``s_axi_araddr[5]``  hold   +11.95 / +11.49  +0.37 / -0.09
A, B      ``s_axi_araddr[5]``  setup  -14.78 / -12.85  -2.05 / -0.12
A, B      ``s_axi_awaddr[9]``  hold   +11.10 / +10.64  +0.51 / +0.05
A, B      ``s_axi_awaddr[9]``  setup  -12.60 / -10.68  -1.85 / +0.07
C         ``s_axi_araddr[5]``  hold   +11.79 / +11.45  +0.26 / -0.08
C         ``s_axi_araddr[5]``  setup  -14.66 / -12.81  -1.96 / -0.11
C         ``s_axi_awaddr[9]``  hold   +10.97 / +10.65  +0.38 / +0.06
C         ``s_axi_awaddr[9]``  setup  -12.52 / -10.67  -1.76 / +0.09
D         ``s_axi_araddr[5]``  hold   +4.50 / +5.35    -0.83 / +0.02
E         ``s_axi_araddr[5]``  hold   +6.20 / +5.35    +0.87 / +0.02
========  ===================  =====  ===============  ===============

The results of the checks are listed in the table below. The pins (5 of
5), the signed-layout guard and the clock-tree comparison (6 of 6) passed
in every revision, before and after.

========  ====================  ====================  =========================
Revision  Before                After                 Register group, after
                                                      (hold / setup, ps)
========  ====================  ====================  =========================
A, B      71 of 73, 70 of 72    73 of 73, 72 of 72    +1.60 / +2.80
C         71 of 73, 70 of 72    73 of 73, 72 of 72    +1.64 / +3.09
D         73 of 73, 72 of 72    73 of 73, 72 of 72    +1.33 / +2.23
E         73 of 73, 72 of 72    73 of 73, 72 of 72    -2.00 / +2.88
========  ====================  ====================  =========================

The counts are those of the sign-off comparison, then the chip-context
comparison, and the register figures are the sign-off comparison's port
difference nearest its bound over both modes and all corners. Before the
correction these were +11.95 / -14.99 ps in revision A and +7.05 /
-8.27 ps in revision E. The reset inputs move too: ``rst_reg_n`` setup,
the reset group's figure in both comparisons, went from -11.94 to
-7.83 ps in revisions A and B, from -12.01 to -7.84 ps in C, and from
-16.77 to -11.26 ps in D and E.

11 Revision D
=============

Revision D is revision C's function laid out anew, and it is the base of
revision E (section 12). It has revision C's register map and bench, and
revision B's pins, pin order, port budgets and outline, so it drops into
the place of revision C with no change at the chip. In its layout the scan
chains are stitched by clock leaf, the SRAM clocks lead their registers,
most cells are RVT, hold is padded far less and spare cells stand in
islands for metal-only changes. The folder ``build/handoff/mcif_d`` holds
its views.

Every chain holds 740 flops, so a full load takes 740 shift cycles. Chain 6
shifts its 152 ``clk_reg`` flops first and then 588 ``clk_pix`` flops,
through its lockup latch. The chains follow the clock leaves, so the flops
of a chain and their order differ from revision C's, and test patterns
must be made again from revision D's netlist and chain record.

The spare cells are listed, with their places, in ``mcif.spares.tsv`` of
the hand-off folder (``doc/mcif_d_spares.tsv``). Each of the 47 islands
holds a flop, a multiplexer (an AO22 with the island's inverter), an
inverter, a buffer, NAND2, NOR2, AOI21, AOI22, OAI21 and OAI22, with every
input tied low. The flops of islands 37, 40 and 46, in the register block,
are clocked by ``clk_reg``, the others by ``clk_pix``. The physical design
plan (section 11.3) says how a metal-only change uses them. The spare
flops are clock sinks like any other, and the ``.arrival`` files count
them with the registers.

The table below gives revision D's clock arrivals at its registers in the
functional mode, with the spare flops, from the ``.arrival`` files of its
hand-off folder (run 25).

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,747     250.9       290.7
``clk_reg``   SS      154        255.0       291.9
``clk_pix``   TT      11,747     183.4       211.7
``clk_reg``   TT      154        189.6       216.5
``clk_pix``   FF      11,747     145.7       167.5
``clk_reg``   FF      154        151.5       172.4
============  ======  =========  ==========  ==========

12 Revision E
=============

Revision E is the revision to integrate in a 4K120 chip. It is revision D's
function with two fields that software reads, laid out anew on revision D's
floorplan and flow: its pins, pin order, outline and port budgets are
revision D's, so it drops into revision D's place with no change at the
chip, and its video output equals that of revisions C and D for every input
and register setting. The folder ``build/handoff/mcif_e`` holds its views,
with ``mcif.spares.tsv``, its list of spare cells.

Software tells the revisions apart by ``INFO`` bits [23:16], ``REVISION``,
which read 0x45 (the letter E) in revision E and 0 in revisions A to D.
Revisions C and D, which have ``REL_MIN``, still differ from A and B by the
OKAY response of a read of 0x02C. ``STATUS`` bit 5, ``REL_LOW``, is set
when the filter takes a block whose reliability is nonzero and below the
frame's ``REL_MIN`` and so filters it as if its reliability were 0. It is
cleared by writing 1 and reset by the pixel-domain reset, like bits 0 to 4,
and it never sets with ``REL_MIN`` at 0 or 1. Software that tunes
``REL_MIN`` clears the bit, runs a frame and reads it to learn whether the
floor acted in that frame (functional specification, section 8.1).

The chains hold 740 or 741 flops, so a full load takes 741 shift cycles.
Chain 6 shifts 153 ``clk_reg`` flops ahead of its lockup latch. Test
patterns are made from revision E's netlist and chain record. Its 47
islands of spare cells, 658 cells, are whole and laid out as revision D's
(section 11).

The table below gives revision E's clock arrivals at its registers in the
functional mode, from the ``.arrival`` files of its hand-off folder
(run 25).

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,750     259.1       299.3
``clk_reg``   SS      156        259.6       297.3
``clk_pix``   TT      11,750     188.6       217.3
``clk_reg``   TT      156        193.3       220.6
``clk_pix``   FF      11,750     149.1       171.2
``clk_reg``   FF      156        154.9       176.3
============  ======  =========  ==========  ==========

13 Revision F
=============

Revision F is the revision to integrate in a 4K144 chip, which runs the
panel path at 4400 x 2250 pixels and 144 frames per second. It has
revision E's function, register map and bench, with ``INFO.REVISION`` at
0x46 (the letter F), and revision B's pins, pin order and outline, so it
takes the place of revision E in the same chip floorplan. Its layout is
new and closed at the faster clocks in the table below. A 4K120 chip
integrates revision E. The folder ``build/handoff/mcif_f`` holds the
views of revision F.

==============  ====================  ==========  ==========
Clock           Source                Revision E  Revision F
==============  ====================  ==========  ==========
``clk_pix``     Chip's pixel PLL      842 ps      701.4 ps
``clk_reg``     ``clk_pix`` / 2       1684 ps     1402.8 ps
Scan shift      Tester                10 ns       10 ns
==============  ====================  ==========  ==========

Each interface keeps revision B's share of the period. The chip must
deliver the inputs and take the outputs within the external delays of the
table below, counted from the block's mean clock arrival as in section 5.

=====================  ============  ===========
Ports                  Clock         External
=====================  ============  ===========
``vi_*``               ``clk_pix``   351 ps
``vo_*``               ``clk_pix``   351 ps
``mv_*``               ``clk_pix``   317 ps
``s_axi_*``            ``clk_reg``   633 ps
Scan ports, shift      both          4.0 ns
=====================  ============  ===========

The resets keep their bounds of one period of their domain: 701.4 ps
from ``rst_pix_n`` and 1402.8 ps from ``rst_reg_n``, clock latency
ignored. Drivers and loads are as for revisions A to E. The constraints
name the RVT ``BUFx4_ASAP7_75t_R`` as the driving cell, so a timing
session reads the RVT buffer library of its corner beside the LVT and
SLVT libraries. The ``_chip.sdc`` files of every revision carry no
derates of the block (from release 1.6 on), since the models carry them
already. A chip takes their port delays and clock lines and keeps its own
derates.

Every chain holds 740 or 741 flops, so a full load takes 741 shift cycles,
and test patterns must be made from revision F's netlist and chain record.
The 47 spare islands are listed in ``mcif.spares.tsv``
(``doc/mcif_f_spares.tsv``), every logic cell lying within 23.04 um of
one.

The table below gives revision F's clock arrivals at its registers in the
functional mode, from the ``.arrival`` files of its hand-off folder (run 25).

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,750     241.4       280.0
``clk_reg``   SS      156        251.5       287.9
``clk_pix``   TT      11,750     175.3       202.8
``clk_reg``   TT      156        188.8       215.5
``clk_pix``   FF      11,750     138.7       159.9
``clk_reg``   FF      156        152.1       173.1
============  ======  =========  ==========  ==========

14 Revision G
=============

Revision G is revision F with the clock of each SRAM gated by the SRAM's
own chip enable, for lower power. Its function, register map, ports, pin
order, outline, clocks and external delays are revision F's, so a 4K144
chip made for revision F takes revision G in its place, pin for pin, with
the same constraints (section 13). ``INFO.REVISION`` reads 0x47 (the
letter G). The folder ``build/handoff/mcif_g`` holds its views.

The layout is new, so the chip must take revision G's own views, netlist,
chain record and spare list. Every chain holds 740 or 741 flops, as in
revision F, and test patterns must be made from revision G's netlist and
chain record. The 49 spare islands are listed in ``mcif.spares.tsv``
(``doc/mcif_g_spares.tsv``), every logic cell lying within 23.81 um of
one. In scan shift the SRAM gates are open and the chip enables held low,
so the macros draw their clock power at the shift clock (3.8 mW at
100 MHz) and are never written.

Power at SS on the bench workload is 66.69 mW against revision F's
121.16 mW (run 25), since the SRAMs' clock pins switch only in the cycles that
access them. The chip's power grid and bump plan for revision F serve
revision G, whose static drop is 0.97 % (section 6).

The table below gives revision G's clock arrivals at its registers in the
functional mode, from the ``.arrival`` files of its hand-off folder (run 25).

============  ======  =========  ==========  ==========
Clock         Corner  Registers  Early (ps)  Late (ps)
============  ======  =========  ==========  ==========
``clk_pix``   SS      11,752     283.0       326.6
``clk_reg``   SS      156        278.0       317.2
``clk_pix``   TT      11,752     205.9       236.9
``clk_reg``   TT      156        206.7       235.1
``clk_pix``   FF      11,752     162.5       186.4
``clk_reg``   FF      156        165.2       187.4
============  ======  =========  ==========  ==========

By the means of the arrival files, the ``clk_reg`` registers come
7.2 ps before the ``clk_pix`` registers at SS (297.6 against 304.8 ps),
within the block's own 20 ps bound between the two trees. A chip that
times its paths to the block from these files, as section 10 describes,
needs no other change for revision G.

# Panzhihua-MCIF

Panzhihua-MCIF is the motion-compensated inverse filter of a 4K120 LCD TV
processor. It sits between the frame-rate converter and the panel output
stage, and cancels the hold-type blur of the panel by sharpening each luma
pixel along its motion vector: 13 bilinear taps along the vector, a box
average, and a gain that reliability and local noise reduce. It runs one
pixel per clock at 1.188 GHz in ASAP7 and emits every pixel three lines plus
25 clocks after it entered. The block `mcif` is one flat level with 14 SRAM
macros on an L-shaped die of 392.58 x 196.29 um. It is built in seven
revisions: A, the base layout; B, which moves video out to the south edge
by a pin-move ECO; C, which adds the `REL_MIN` register by a functional
ECO on the routed layout of B; D, revision C's function laid out anew
for less power and area, with spare cells; E, which adds the
`INFO.REVISION` and `STATUS.REL_LOW` fields to D's function and is laid
out anew on D's flow; F, the 4K144 speed grade, revision E's function
laid out anew at 1.4256 GHz; and G, revision F with each SRAM's clock gated
by its chip enable, laid out anew at F's clocks for lower power.

![Routed layout of revision A](doc/images/mcif_routed.png)

## Release 1.6.1

Version 1.6.1 is commit 4c6a4e0. It corrects the functional
specification, section 6.2: a vector word is taken at the frame start
edge only if the link was out of step, a late rest was owed or a fill was
open before that edge. The RTL, benches, constraints, flow, limits and
layouts are those of release 1.6; from commit 2d249ed only this README and
the functional specification differ. The release run (run 26,
`runs/r26_release.rst`) ran the whole sign-off of every revision with the
release bars at commit 4c6a4e0, on run 25's layouts: all seven give
`SIGNOFF PASS`, with every figure equal to run 25's but the bench's run
time, so the figures, hand-off folders and open items of release 1.6
below stand for release 1.6.1. `handoff:models` was tried again in run 26
on revision A's layout and stays a `tool:` row.

## Release 1.6

Version 1.6 is commit 2d249ed. It repairs the vector link of every
revision, times `scan_en` in scan shift, lays revision E out anew on
revision D's flow, bounds revision B's ECO by its added and moved cells
together, and adds revision G, revision F's function and speed grade at
lower power. Every revision is laid out again from the repaired RTL:
revisions A, D, E, F and G by every stage, revisions B and C by their ECOs
on the new revision A and B layouts. The release run (run 25,
`runs/r25_release.rst`) gave `SIGNOFF PASS` for all seven revisions with
the release bars, the record and lock checks included, in a clean clone
beside the locked limits. Its sign-off runs read the flow and sources of
commit af6225a with the record of commit 982f1a0; the views, hand-off
folders and project checks ran at commits up to 20eec31, which change
documents, spare lists and a report script alone. Figures below come from
run 25 unless they name another run.

![Routed layout of revision G](doc/images/mcif_g_routed.png)

### What changed in every revision

- **Vector word at the frame start edge.** A converter may send a frame's
  first vector word right after the edge that samples `vi_sof`, so that
  it is transferred at the frame start edge. In a frame that is in step at
  that edge the word is word 0 of block row 0, and a late rest still owed
  is dropped without it; only a frame that stays out of step discards it
  (functional specification, sections 6.2, 6.4 and 8.1, interface
  specification, section 5.2). The case `swap_edges` expects this rule in
  its frame 4, and the case `sof_word`, in the runs of `tb/runs_more.txt`
  and of revisions E to G, covers the converter that sends word 0 at once,
  after power-up, a pixel reset, a frame error and a short last row.
- **`scan_en` in scan shift.** The shift constraints no longer hold
  `scan_en` by case analysis, so its tree to the scan flops, the clock
  gates' test enables and the SRAM chip-enable blocking is timed against
  its 4.0 ns port budget, and the functional paths are timed at the shift
  period too. The hand-off models carry its arcs, and the integration
  notes (section 7) give its arrivals. The reset synchronizers are judged
  in both modes.
- **Revision B's ECO bound** is one goal, `cells_added + cells_moved` at
  most 1,645, 3 % of revision A's first layout (54,843 cells) and below
  3 % of its new one (55,147).
- Specifications: `UNDERRUN` shows from the second edge after a swap edge
  with the bank short, the input ports that reach their registers through
  logic are named, `REL_MIN` and `REL_LOW` are listed for revisions C to G
  and E to G, and the parameter table gives the built 13 taps.

### Revision E laid out anew

Revision E's metal-only change connected spare cells to revision D's nets
by the names that synthesis gave them, so it fits only the revision D
layout of commit cca943e. With the repaired vector store, revision E's
patched RTL is synthesized as revision D's is and laid out with revision
D's floorplan, pins, flow and spare cells (`make layout-e`). It keeps
revision D's pins, pin order, outline, port budgets and power and area
goals, so a 4K120 chip takes it in revision D's place as before. The
scripts and lists of the metal-only change (`flow/eco_e.tcl`,
`eco/rev_e/connections.tsv` and `chains.tsv`, `scripts/join_chains.py`,
`scripts/eco_record.py`, `doc/mcif_e_eco.tsv`) stay in the tree, outside
the build and CI, and run at commit cca943e.

### Sign-off figures

The table below gives each revision's sign-off figures in run 25 beside
those of its last release (run 22, or run 24e for revision G).

| Revision | Setup SS (ps) | Hold FF (ps) | Power SS (mW) | Cell area (um2) | IR drop | Last release: setup / hold / power / area |
|---|---|---|---|---|---|---|
| A | +66.8 | +5.2 | 107.97 | 8,855.8 | 1.46 % | +83.5 / +4.3 / 108.34 / 8,869.5 (run 22) |
| B | +66.8 | +5.2 | 107.97 | 8,855.8 | 1.46 % | +83.5 / +4.3 / 108.34 / 8,869.5 (run 22) |
| C | +66.8 | +3.5 | 107.97 | 8,868.5 | 1.46 % | +83.5 / +4.5 / 108.34 / 8,879.7 (run 22) |
| D | +14.7 | +2.7 | 105.48 | 8,320.1 | 0.82 % | +9.4 / +2.8 / 105.80 / 8,265.3 (run 22) |
| E | +6.4 | +1.0 | 105.87 | 8,309.3 | 0.82 % | +9.1 / +2.8 / 105.80 / 8,265.3 (run 22) |
| F | +24.5 | +1.5 | 121.16 | 8,571.9 | 1.23 % | +22.9 / +1.1 / 120.96 / 8,607.9 (run 22) |
| G | +16.1 | +4.7 | 66.69 | 8,475.7 | 0.97 % | +5.6 / +5.5 / 67.04 / 8,449.1 (run 24e) |

Setup and hold are the functional mode's worst at SS and FF; scan shift
has at least +735.2 ps of setup at SS (revision D) and the functional
mode's hold at FF. The project's own checks pass 6 of 6 in revision A,
2 of 2 in B, 7 of 7 in C, 8 of 9 in D, 7 of 8 in E, 7 of 9 in F and 12 of
13 in G (misses below), and every hand-off folder passes its pins (5 of
5), signed-layout guard, sign-off comparison (73 of 73), clock-tree
comparison (6 of 6) and chip-context comparison (72 of 72).

`scan_en` in scan shift, by `make scan-enable` on each layout with the
parasitics of its release sign-off run: slack against the 4.0 ns budget,
and arrival from the port.

| Revision | Setup SS | Hold FF | Latest at scan flops, SS | at clock gates, SS | at SRAM pins, SS | Earliest, FF |
|---|---|---|---|---|---|---|
| A | +5,257 ps | +36.4 ps | 509 ps | 509 ps | 536 ps | 84 ps |
| B | +5,257 ps | +36.6 ps | 509 ps | 509 ps | 536 ps | 84 ps |
| C | +5,256 ps | +36.5 ps | 510 ps | 510 ps | 536 ps | 84 ps |
| D | +3,837 ps | +37.5 ps | 1,998 ps | 1,420 ps | 1,569 ps | 94 ps |
| E | +4,003 ps | +28.0 ps | 1,723 ps | 1,696 ps | 1,830 ps | 87 ps |
| F | +4,434 ps | +24.8 ps | 1,331 ps | 1,322 ps | 958 ps | 58 ps |
| G | +3,667 ps | +51.6 ps | 2,173 ps | 2,044 ps | 1,681 ps | 128 ps |

### Layout changes

The new netlists met every stage of the flow as it stood but for five
causes, each mended in the flow and laid out again (run 25, section 4):

- Revision D's move of cells to RVT failed its own guard by 0.1 ps of FF
  hold that the next stage repairs; a scene already under the hold margin
  may now lose up to 1 ps there.
- Revision E lost the buffer behind `s_axi_arvalid` in the repair after
  the tree; its variant restores input buffers after each repair, as
  revision G's does.
- Revision C's ECO added a buffer whose input slew sign-off read 0.5 ps
  over the 320 ps limit; the ECO's limit repair keeps twice the common
  margin.
- Revision F's port registers on one west-band leaf were 35.3 ps after the
  mean against 35.07 ps; a stage after routing (`touch-f`) sizes up the
  leaf's driver.
- Revision G's setup repair at SS left one input path 1.1 ps short of FF
  hold; a last FF hold pass (`touch-g`) repairs it.

### Revision G

Revision G is revision F's function and speed grade at lower power: the
clock of each of the 14 SRAMs is gated by its own chip enable inside the
SRAM wrappers, `INFO.REVISION` = 0x47 (the letter G), and hold is repaired
from FF timing alone, after a move of cells with slack to RVT. It is laid
out on revision F's floorplan, pins and outline, so a 4K144 chip takes it
in place of revision F pin for pin (integration notes, section 14).

#### Targets of revision G

The limits are the specification's for revision G
(`signoff/mcif_g.limits.toml`), sign-off configuration
`signoff/mcif_g.toml`, with revision F's constraints
(`constraints/mcif_f_func.sdc`). Clocks, budgets, latency, SLVT, IR drop,
layers and die are revision F's. Two goals are new, and the project adds
two figures of its own.

| Target | Bound | Revision F | Revision G |
|---|---|---|---|
| Power at SS, bench workload, macro figures included (locked) | at most 76.0 mW | 121.16 mW | 66.69 mW |
| Standard-cell area (locked) | at most 8,500 um2 | 8,571.9 um2 | 8,475.7 um2 |
| Hold cells (project) | at most 2,500 | 3,121 | 1,861 |
| FF hold at SRAM data and address pins, sign-off (project) | at least +5 ps | +1.5 ps | +9.3 ps |

#### What changed from revision F

- Each SRAM wrapper holds an integrated clock gate behind the block's
  clock-gate wrapper, enabled by the registered chip enable. The macro's
  clock pulses only in the cycles that read or write it: 0.810 edges per
  input pixel on the bench workload, as the plan's estimate for that
  workload gives (0.820 at full width), by `FIGURE
  sram_clock_edges_per_pixel` of revision G's own testbench. In scan shift
  the gate is open and the chip enable held low, as before.
- The tree stage hangs each gate on the tree in the place of revision F's
  SRAM leaf buffer, and the SRAM clock step aims each SRAM 45 ps (SS)
  ahead of the earliest register that writes it, with the gate's delay and
  wire delay measured on the first layout (physical design plan, 15.2 and
  15.3).
- After routing, cells with slack move to RVT down to a 30 ps setup floor,
  hold is repaired in a session with the FF libraries alone, with 10 ps of
  extra margin at the SRAMs, and setup is then repaired to 20 ps in a
  session with the SS libraries alone (15.5). The tree and routing stages
  keep revision F's 5 ps setup margin.
- The hand-off chip constraints of every revision carry no block derates;
  the chip-context comparison's stand-in chip takes them from the block's
  constraints instead.

#### Revision F against revision G

Sign-off figures at SS (power, area) and by corner, both from run 25; hold
cells and power split by `scripts/hold_classes.py` and
`scripts/power_breakdown.py` on each revision's final netlist and sign-off
power (`make power-split-g`).

| Figure | Revision F | Revision G |
|---|---|---|
| Power, total | 121.16 mW | 66.69 mW |
| of it SRAM clock pins (Liberty energy of the macros) | 53.69 mW | 1.90 mW |
| of it fixed macro figures | 40.00 mW | 40.00 mW |
| of it leakage (SRAMs 1.80 mW in both) | 2.50 mW | 2.03 mW |
| of it clock network (tree buffers and gates) | 6.09 mW | 5.35 mW |
| of it hold cells | 0.17 mW | 0.08 mW |
| Macro clock edges per input pixel (bench workload) | 14 a clock | 0.810 (plan 0.810) |
| Latency | three lines plus 25 clocks | the same |
| SRAM lead over its write registers SS / FF (bounds -10 to +60 ps) | up to +68.6 / -6.0 to +30.3 ps | -10.0 to +49.5 / -20.6 to +24.1 ps |
| `clk_pix` flop leaf spread SS / FF (bounds 60 / 45 ps) | 79.8 / 50.8 ps | 52.3 / 30.1 ps |
| Setup slack SS / TT / FF | +24.5 / +158.0 / +201.3 ps | +16.1 / +135.2 / +187.5 ps |
| Hold slack SS / TT / FF | +23.4 / +11.1 / +1.5 ps | +29.7 / +15.1 / +4.7 ps |
| Port-register skew at SS (sign-off, limit 35.07 ps) | 34.7 ps | 22.4 ps |
| Hold cells | 3,121 | 1,861 |
| Cell area | 8,571.9 um2 | 8,475.7 um2 |
| IR drop | 1.23 % | 0.97 % |

### Closed and open

Closed: every revision, A to G, is laid out again with the repaired
vector store and gives `SIGNOFF PASS` with the release bars in run 25,
the record and lock checks included, with `scan_en` timed in scan shift
and the reset crossings judged in both modes. Revision B's ECO touches no
cell against its bound of 1,645 added and moved together, and revision C's
adds 173 cells and moves none. Revision E is laid out anew on revision D's
flow with revision D's pins, outline and goals. Every revision's hand-off folder passes
the hand-off checks.

Open:

- Project checks that fail (run 25): revision D's leakage goal (1.984 mW
  against 1.538 mW), as in every release since 1.2; revision E's clock
  gating of `clk_reg` flops, 61.7 % against the 62.0 % bar, since the
  one-bit `status_clear[5]` register that revision E adds is left ungated
  by synthesis; revision F's `clk_pix` flop leaf spread (79.8 ps at SS and
  50.8 ps at FF against 60 and 45 ps) and SRAM leads (+62.4 and +68.6 ps
  at two chroma SRAMs against at most +60 ps), which passed on its release
  1.5 layout; and revision G's SRAM leads at FF (down to -20.6 ps against at least
  -10 ps); revision G's `clk_pix` leaf spread now meets its bounds
  (52.3 and 30.1 ps).
- Revisions A to C read 1.46 % static drop on VSS at cells in the top row
  near x = 87 um, against 0.82 % in release 1.5, within the 3 % limit; the
  cause is not traced, and the chip's share above the bumps falls to
  1.54 % (integration notes, section 6).
- Revision E's FF hold is +1.0 ps and revision F's +1.5 ps at sign-off,
  and revision F's port skew 34.7 ps against 35.07 ps after `touch-f`
  (0.55 ps better than before it): within the bounds, but thin.
- `sof_word` runs in the project's testbench targets only, since sign-off's
  bench lists of twelve runs are full; the regenerated `swap_edges` is in
  every sign-off bench.
- Revision G keeps its own copy of the input-buffer restore in its variant
  until its next layout; revision E takes it from `flow/port_buffers.tcl`.
- `handoff:models` stays a `tool:` row: tried again on revision E's new
  layout, the writer's 162 clock-to-output arcs are the same with the
  derates as without them (run 25, section 6).
- The integrator trial at SS and FF on revision G's hand-off has not been
  run.
- The design review's open rows stand as listed there.

## Release 1.5

Version 1.5 is commit b3ae492. It adds revision F, the 4K144 speed grade:
revision E's function, with `INFO.REVISION` = 0x46 (the letter F), laid
out anew at a 701.4 ps pixel clock (1.4256 GHz, 4400 x 2250 pixels at 144
frames per second) and a 1402.8 ps register clock, on revision B's pins,
pin order and outline and revision D's floorplan. A 4K144 chip integrates
revision F, and a 4K120 chip revision E (integration notes, sections 12
and 13). Its release run (run 22, `make signoff THREADS=8
SIGNOFF_FLAGS=--release` from a fresh clone beside the locked limits)
took 167 minutes and gave `SIGNOFF PASS` for all six revisions with the
record and lock checks passing, and 6 of 6 project checks of revision A, 2 of 2 of B, 7 of 7 of
C, 8 of 9 of D (the leakage goal, as before), 9 of 9 of E and 9 of 9 of F
(`runs/r22_release.rst`). The layouts of revisions A to E are the same
bytes as in release 1.4, and their GDS is XOR-equal to run 19's on all 44
layers. Commits after b3ae492 correct the models' input arcs for the
constraints' driver, add the parasitics to the hand-off guard (run 23),
and add documents and records; the layouts stay as they are.

![Routed layout of revision F](doc/images/mcif_f_routed.png)

### Targets of revision F

The limits are the specification's for revision F
(`signoff/mcif_f.limits.toml`), sign-off configuration
`signoff/mcif_f.toml`, constraints `constraints/mcif_f_func.sdc`.

| Target | Revision E | Revision F |
|---|---|---|
| `clk_pix` / `clk_reg` | 842 / 1684 ps | 701.4 / 1402.8 ps |
| Uncertainty, derates | 25 / 8 ps, 5 % (SRAM views 10 %) | the same |
| Video in / video out | 421 / 421 ps | 351 / 351 ps |
| Vector link | 380 ps | 317 ps |
| AXI | 760 ps | 633 ps |
| Scan shift, ports | 10 ns, 4.0 ns | the same |
| Latency | three lines plus at most 40 clocks | the same |
| SLVT, IR drop, layers, die | 25 %, 3 %, M1 to M7, 77,060 um2 | the same |

### Where the time went

Synthesized at 701.4 ps and placed on revision D's floorplan with scan,
clock gates, derates and uncertainty in, revision F missed by 43.8 ps
(6.2 % of the period) with ideal clocks. All 23 failing endpoints started
at the input register of `vi_sof`, which revision D's west band held
160 um from the frame controller it feeds, so the class was a long wire.
Every logic-depth stage met 676.4 ps at placement (the vector stage's
scaling by 6.3 ps, the resamplers by 14.0 ps), no SRAM path failed, and
the row selects had 51.1 ps. After the tree, before any repair, the design
missed by 37.0 ps (5.3 %), all of it clock skew: the line store's
clock-gate enables and gated launch flops 44 to 52 ps later than their
capture flops. The repair after routing closed it with 0.5 % SLVT, so no
pipeline register was added and the latency stays three lines plus 25
clocks. The physical design plan, section 14, gives the table by stage
and the fix of each class (`make paths-f-place paths-f-cts paths-f`).

What was changed for speed, each against a sign-off run or a report:

- A placement trial took the video-in control registers out of the west
  band. It passed the `vi_sof` paths but failed the line store's row
  selects by 150.3 ps, so the band stays as revision D has it.
- The first layout failed sign-off's port skew: three west-port registers
  were clocked 35.5 ps after the mean, against 35.07 ps. The tree stage
  now sizes up the leaf buffers of the port registers estimated more than
  20 ps late (`flow/port_leaves.tcl`); moving them one buffer up the tree
  instead overshot (-36.1 ps) and broke the clock slew limit at TT.
- The `clk_reg` tree ended 20.9 ps after `clk_pix`, since one root delay
  buffer is a 24 ps step; the tree stage now takes back a buffer that
  overshoots. Revisions A to E lay out to the same bytes.
- Revision D's move of cells with slack to RVT left sign-off +2.0 ps of
  setup slack at this clock and is left out, at the cost of leakage and
  hold cells (below).

### Measured figures

Sign-off figures of revision F (run 21, commit 6802591, recorded in
`runs/signoff.csv`; the release run, run 22, gave the same) beside revision E's (run 19).

| Figure | Revision E | Revision F |
|---|---|---|
| Setup slack SS / TT / FF | +9.1 / +157.3 / +226.2 ps | +22.9 / +153.7 / +199.0 ps |
| Hold slack SS / TT / FF | +27.2 / +12.4 / +2.8 ps | +22.5 / +12.4 / +1.1 ps |
| Port skew (bound 5 % of the period) | 20.6 ps | 31.9 ps (bound 35.07) |
| Latency, clocks per pixel | three lines + 25, 1.0 | three lines + 25, 1.0 |
| SLVT share | 0.67 % | 0.55 % (bound 5 % planned) |
| Static IR drop, worst rail | 0.99 % | 1.16 % |
| Power at SS, of it SRAMs | 105.80, 86.66 mW | 120.96, 95.59 mW |
| Leakage, clock network | 1.99, 4.79 mW | 2.48, 5.77 mW |
| Die, cell area | 77,059.5, 8,265.3 um2 | 77,059.5, 8,607.9 um2 |
| Placed cells, hold cells | 48,500, 1,646 | 52,971, 4,573 |
| Largest input port net | 19.47 fF | 18.50 fF |

Revision F has 4,573 hold cells against revision D's and E's 1,646: its
cells stay LVT, which the hold repair pads more. A trial with the RVT move
and a 15 ps repair margin gave 2,478 hold cells in the layout tool, but the
move ended 0.6 ps under its own floor and the trial was not signed off.
No power goal is set for revision F.

### Hand-off

The table below gives the hand-off checks of each revision: the
comparison with sign-off's timing, then the chip-context comparison. Run
22 is the release run, whose models lack the input-arc correction; run 23
wrote the models again with the corrected step (commit 4473f0b) on the
same layouts and checked them, A, B and F at commit 076b80a with the
parasitics guard as well (`runs/r23_input_arcs.rst`). Pins (5 of 5), the
signed-layout guard and the clock-tree comparison (6 of 6) passed in every
check.

| Revision | Run 22 | Run 23 |
|---|---|---|
| A, B | 71 of 73, 70 of 72 | 73 of 73, 72 of 72 |
| C | 71 of 73, 70 of 72 | 73 of 73, 72 of 72 |
| D, E | 73 of 73, 72 of 72 | 73 of 73, 72 of 72 |
| F | 73 of 73, 72 of 72 | 73 of 73, 72 of 72 |

The ports that run 22 fails are `s_axi_araddr[5]` and `s_axi_awaddr[9]`
hold at SS in revisions A to C (cause 6, as in release 1.4). With the
corrected arcs they read +0.37 / -0.09 ps and +0.51 / +0.05 ps in A and B.
Revision F's port nets are short: its largest input port net has 18.50 fF
in sign-off's SS parasitics, against 19.47 fF in revision E. The
integration notes, section 13, give revision F's clocks, budgets and
arrivals for a 4K144 chip.

### Closed and open

Closed: revision F signs off at 1.4256 GHz with every item of its
locked limits met (runs 21 and 22), at the latency of revisions A to E
and with 0.55 % SLVT; its project checks (floorplan, Vt mix against its
own 5 % budget, clock gating, scan, reset, IR, clock tree with the leaf
spread against its bound, spares, SRAM clock leads) pass, each with a test
that fails it; its hand-off passes every check; cause 6 is corrected in the
model step and the hand-off guard checks the parasitics (both after the
release commit, run 23); the layouts of revisions A to E are unchanged.

Open:

- Hold is repaired with both corners and modes in one session, as in
  revision D's flow, and not one corner a session; revision F has 4,573
  hold cells against revision D's 1,646, since its cells stay LVT, and its
  worst hold is +1.1 ps at FF, into an SRAM input.
- The port registers pass sign-off's 35.07 ps port skew at 31.9 ps, and no
  project check holds that bound before sign-off.
- The leaf-spread bound rests on revision D's tree rather than on the skew
  of connected registers, and the SRAM lead bound on the mean of the write
  registers rather than the earliest; the SRAM clock step's constants were
  not measured again on revision F.
- The path tables hold the 3000 worst endpoints of each path group, so no
  SRAM read path is in them.
- The release run's models lack the input-arc correction; run 23 checked
  revisions C to E with the corrected step but without the parasitics
  guard. The correction holds for the constraints' driver alone.
- The chip constraints of the hand-off keep the block's derates, which a
  chip must not take over (integration notes, section 13).
- `handoff:models` stays a `tool:` row: tried again on 2026-12-23, the
  writer's clock-to-output and clock-tree arcs are the same with the
  derates as without them (`runs/r21_revision_f.rst`, section 5).
- Revision D's leakage goal (1.991 mW against 1.538 mW).
- The design review's open rows (F3 to F7, F10, F13, F14, F16, V1 to V3,
  V8, V9, I3, I4) stand as listed there.

## Release 1.4

Version 1.4 is commit 2f934b0. Its release run (run 19, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone beside the locked
limits, 128 minutes) gave `SIGNOFF PASS` for all five revisions with the
record and lock checks passing, 6 of 6 project checks of revision A, 2 of
2 of revision B, 7 of 7 of revision C, 8 of 9 of revision D (the leakage
goal, as before) and 9 of 9 of revision E (`runs/r19_release.rst`). The
hand-off checks of revisions D and E passed in full: pins 5 of 5, the
signed-layout guard, the comparison with sign-off's timing 73 of 73 and
the chip-context comparison 72 of 72. Those of revisions A, B and C
passed pins and guard and failed 2 of 73 and 2 of 72 group checks, on two
AXI inputs at SS, by 0.6 to 2.0 ps beyond the bound (below). Commits
after 2f934b0 add the clock-tree comparison (run 20) and records.

Release 1.4 corrects the timing models of revisions A to E; the layouts
do not change. The 19 layout files of `runs/r19_layout_checksums.txt`
(synthesized and final netlists, DEFs, scan-chain records) are the same
bytes in run 19 as in a build of release 1.3's commit fd9f489, and the GDS
of every revision is XOR-equal to that build's on all 44 layers. The
0.24 ps by which revision E's setup at SS is below revision D's, on
revision D's worst path, is a launch-clock change from the coupling of new
M4 nets beneath a clock branch (`runs/r16_revision_e.rst`, section 8.1).

### What was wrong in the models

Release 1.3's models differed from sign-off's timing of the layout by up
to +59.4 ps (hold optimistic, `s_axi_rdata[11]`, revision E). Six causes
were found on the arcs (physical design plan, section 13.1):

1. The layout tool's model writer leaves the on-chip variation derates off
   clock-to-output and clock-tree arcs while it derates the setup and hold
   arcs (`s_axi_rdata[11]`: early arc 727.2 ps = the writer's own path of
   690.92 ps / 0.95). No setting changes this; it stands in
   `signoff/pending` as a `tool:` row, tried again on 2026-12-22 with the
   same result, and the project's model step applies the derates.
2. The models were written from the layout tool's own parasitics (13.52 fF
   on `s_axi_rdata[11]`'s net against sign-off's 11.01 fF, about 34 ps);
   they are now written from the parasitics of each revision's sign-off
   run.
3. The comparison's reference ended output budgets at the mean clock
   arrival, where sign-off's timer takes the reference register's late
   arrival for setup and early arrival for hold; it now does the same.
4. Reset inputs are bounded ignoring clock latency; their arcs now come
   from a model written with ideal clocks.
5. The layout tool's timer adds a delay where inputs of one gate switch
   together (15.6 ps on an `AO221x2` of `s_axi_awvalid`'s path), which
   sign-off's timer does not; the model sessions now time such inputs one
   by one. This was revisions A to C's AXI setup difference of -22.33 ps.
6. A model pin carries the port net as a lumped capacitance. Where an
   input buffer stands far from its pin (revisions A to C,
   `s_axi_araddr[5]`, 22.59 fF), the chip's driver sees more load than
   through the net's resistance, and the model's minimum path is 11.6 ps
   longer than the layout's. Not corrected (open, below).

Ruled out: an early arc taken with a late clock arrival, the clock
port's driving cell (the views are written without the boundary drivers)
and the output load counted twice.

### The model step

Each model is written for one mode and one corner in a session of its
own, from the final database and the sign-off parasitics, with joined
inputs timed one by one. `scripts/correct_model.py` multiplies the
clock-to-output and clock-tree tables by the constraints' early and late
derates and takes the reset arcs from the model with ideal clocks; the
session stops if any output path starts at an SRAM (none does, in any
revision), so the design-wide derates suffice. Beside each model,
`scripts/chip_constraints.py` writes the constraints as a chip applies
them to a model instance. The physical design plan (section 13.2) gives
the step, and the integration notes (section 10) the files.

### Worst model-versus-layout differences

Port difference nearest its bound (model - layout, ps, bounds +10 / -20)
over both modes and three corners, run 19, commit 2f934b0: the
comparison with sign-off's timing, then the chip-context comparison.
`runs/r19_handoff_by_corner.txt` has the figure of every revision,
group, check, mode and corner (600 rows), with its port.

| Group | Check | A and B | C | D | E |
|---|---|---|---|---|---|
| register | setup | -14.99 / -13.05 | -14.66 / -12.81 | -6.71 / -6.90 | -8.27 / -6.90 |
| register | hold | **+11.95 / +11.49** | **+11.79 / +11.45** | +6.95 / +6.42 | +7.05 / +6.42 |
| reset | setup | -11.94 / -11.94 | -12.01 / -12.01 | -16.77 / -16.77 | -16.77 / -16.77 |
| video_in | setup or hold | +1.31 / +1.26 | +1.36 / +1.26 | -2.69 / -2.69 | -2.99 / -2.69 |
| vector | setup or hold | +1.68 / +1.46 | +1.79 / +1.47 | +1.76 / -1.67 | -1.82 / -1.67 |
| video_out | setup or hold | -2.10 / -2.29 (B: -2.28) | -2.11 / -2.28 | -2.05 / -1.86 | -1.61 / -1.86 |
| scan | setup or hold | +1.83 / +1.63 | +1.94 / +1.63 | +1.38 / +1.17 | +1.52 / +1.17 |

Bold figures are beyond the bound. The ports that fail, all at SS in
both modes and all cause 6: `s_axi_araddr[5]` hold (+11.95 / +11.49 ps
in A and B, +11.79 / +11.45 ps in C) and `s_axi_awaddr[9]` hold (+11.10 /
+10.64 ps in A and B, +10.97 / +10.65 ps in C).

The models' clock-tree arcs, which no port comparison reads, are compared
since commit 956a326 with the clock latency that sign-off's timer gives
each layout from its clock port (integration notes, section 10.3). On run
19's hand-off folders (run 20, `runs/r20_tree_check.rst`) all 48 arcs of
each revision agree within 0.08 ps, and a model with underated tree arcs
fails it by up to -15.45 ps.

### How an integrator uses the models

The hand-off folder of each revision is listed in the integration notes,
section 10, which give the steps in full:

- Time each corner in a session of its own, with `mcif_CORNER.lib` (or
  `mcif_shift_CORNER.lib` for scan shift) and the kit's libraries of that
  corner alone.
- Set a derate of 1.0 on the model cell (`set_timing_derate -early
  -cell_delay 1.0` and `-late -cell_delay 1.0` on it): every arc already
  carries the block's derates.
- Drive `clk_pix` and `clk_reg` from the chip's tree with propagated
  clocks and set no latency on the block's clock pins; the model's
  clock-tree arcs give the block's own insertion from the pin. `clk_reg`
  is a generated clock at the chip's divider, `clk_pix` its master.
- Drivers and loads are the chip's: the tables are indexed by the input
  slew and the total output load. The budgets assume a `BUFx4` driver and
  10 fF.
- `mcif_CORNER_chip.sdc` gives the block's constraints as they apply to
  a model instance: external delays counted from the block's mean clock
  arrival, no reference pins, no `current_design`. The resets keep the
  block's bound with `-ignore_clock_latency`.
- In revisions A to C, `s_axi_araddr[5]` and `s_axi_awaddr[9]` read hold
  up to 2 ps beyond the +10 ps bound at SS (cause 6); revision E, the one
  to integrate, has no such port.

### Closed and open

Closed: the six causes are traced on the arcs; causes 1 to 5 are corrected
in the model step or the reference; both comparisons run for all five
revisions inside `make signoff`; the probes made wrong on purpose fail
the comparisons that they aim at (six of six, run 20 on run 19's folder
of revision E, `runs/r20_probes.txt`); the review findings M1 to
M8 (`doc/design_review.rst`) are fixed, but for the manifest check of M1
(below); the layouts are unchanged.

Open:

- Cause 6: `s_axi_araddr[5]` and `s_axi_awaddr[9]` hold of revisions A
  to C, at SS in both modes and both comparisons, 0.6 to 2.0 ps beyond the
  bound. A correction of the input arcs for the constraints' driver in the
  model step is possible but was not made.
- `handoff:models` stays a `tool:` row in `signoff/pending`: the writer
  leaves the derates off clock-to-output and clock-tree arcs, and the
  project's corrected model is what ships.
- Revision D's leakage goal (1.991 mW against 1.538 mW), as in release 1.2.
- The clock-tree comparison came after the release commit: run 19's
  hand-off checks did not run it, and it compares each arc at the port
  slew of the layout session alone (0 ps, no driver), not at the other
  slews of its table.
- The review did not run an integrator session of its own or the probes,
  and did not cover the clock-tree comparison, which came after it.
- The hand-off manifest is not checked against sign-off's checksums of the
  parasitics it copies.

## Release 1.3

Version 1.3 is commit fd9f489. Its release run (run 17, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone beside the locked
limits, 140 minutes) gave `SIGNOFF PASS` for all five revisions with the
record and lock checks passing, 6 of 6 project checks of revision A, 2 of
2 of revision B, 7 of 7 of revision C, 8 of 9 of revision D and 9 of 9 of
revision E, with the figures below (`runs/r17_release.rst`). The hand-off
checks, which now compare the timing models port by port with sign-off's
timing, failed in all five revisions, as listed below. The layouts of A to
D are the same files as in release 1.2, and that of E as in run 16b.
Commits after fd9f489 up to release 1.4 change the model step, the
hand-off checks, documents and run records; the layouts stay as they are.

Release 1.3 adds revision E, the revision to integrate. It gives software
the two fields it lacked: `INFO` bits [23:16], `REVISION`, read 0x45 (the
letter E; revisions A to D read 0), and `STATUS` bit 5, `REL_LOW`, which is
set when a block vector is filtered as if its reliability were 0 because
it lies below a nonzero `REL_MIN`, and cleared by writing 1
(functional specification, section 8.1; interface specification, section
5.3). Everything else, the video output included, is revision D's.
Revision E was made in metal alone, as it would be once revision D's base
layers had gone to the mask shop: `make eco-e` restarts from revision D's
routed database, connects 28 of its 658 spare cells in six islands (five
spare flops among them, joined to four scan chains), cuts 68 tie inputs,
and routes the 70 changed nets on M2 to M4, keeping the wires of the nets
it touches where they still serve. No cell is added, removed, moved or
resized, the clock tree is revision D's, and the GDS differs from revision
D's on M2, M3, M4, V1, V2 and V3 alone. The record of the change is
`doc/mcif_e_eco.tsv`, and `doc/mcif_e_spares.tsv` is revision D's spare
list with the used cells marked (physical design plan, section 12;
integration notes, section 12).

![Routed layout of revision E, changed nets and used spares selected](doc/images/mcif_e.png)

Revision E's figures come from run 16b, the whole sign-off with `--record`
of the layout of commit 3bb2d2a, which has not changed since
(`runs/r16_revision_e.rst`). Revision D's come from run 14.

| Target or goal | Limit | Revision E | Revision D | Source |
|---|---|---|---|---|
| Pixel clock, SS, 5 % OCV, 25 ps | 842 ps | setup +9.1 ps | +9.4 ps | sign-off, runs 16b and 14 |
| Setup at TT and FF | >= 0 | +157.3, +226.2 ps | +156.8, +225.7 ps | sign-off |
| Hold at SS, TT and FF, 8 ps | >= 0 | +27.2, +12.4, +2.8 ps | +28.5, +12.4, +2.8 ps | sign-off |
| Scan shift | 10 ns | setup +746.0 ps, hold +2.8 ps | same | sign-off |
| Port budgets (video in/out 421 ps, vector 380, AXI 760) | met | inputs +128.7 / +171.1 ps, outputs +120.1 / +301.5 ps at SS (`clk_pix` / `clk_reg`) | +128.4 / +167.9, +120.4 / +304.7 | `make e-clock-groups`, run 16b |
| Cells added, removed, moved, resized (goals) | 0 each | 0, 0, 0, 0 | | sign-off frozen and goals |
| Base layers, clock tree, pins, pin order, outline, V4 to V8 and M5 to M9 | revision D's | unchanged | | sign-off frozen check |
| Masks that differ from revision D | fewest | M2, M3, M4, V1, V2, V3 | | `make check-e-masks` |
| Power at SS (goal) | at most 107.0 mW | 105.80 mW | 105.80 mW | sign-off goal |
| Cell area with spares (goal) | at most 8,700 um2 | 8,265.3 um2 | 8,265.3 um2 | sign-off goal |
| Spare cells used, left | reported | 28 used, 630 left | 658 | `make eco-record-e` |
| Spare cells in reach | every logic cell within 25 um of a free one | farthest 22.98 um | 22.95 um | `make check-e-spares` |
| Nets routed again | reported | 70 | | sign-off frozen |
| Wire length | reported | 506,191 um (+1,071, on M2 to M4) | 505,120 um | sign-off |
| Changed nets' worst slack | >= 0 | setup +33.5 ps at SS, hold +21.9 ps at FF | | `make e-net-slack`, run 16b |
| Scan chains | within 5 % | 740 to 742 flops, 0 mismatches in shift | 740 | `make checks-e` |
| SLVT share | at most 25 % | 0.67 % | 0.67 % | `make check-e-vt` |
| Static IR drop per rail at SS | at most 3 % | 0.99 % | 0.99 % | `make check-e-ir` |
| Clock gating | bars of the check | `clk_pix` 95.6 %, `clk_reg` 62.2 % | same | `make check-e-cg` |
| Mutants of the change | every one caught | 35 of 35 | | `make mutants-e` |

Closed: revision E is **signed off**: `SIGNOFF PASS` with `--record` (run
16b, 29 passed) and with `--release` (run 17, 30 passed, nothing open), in
both modes at SS, TT and FF. All nine
project checks of revision E pass, and its twelve testbench runs catch all
35 mutants of the change. The review of the change found five faults (E1 to
E5 in `doc/design_review.rst`); E1, E3, E4 and E5 are fixed, and E2 made the
hand-off check compare port by port, which the models fail (below). Revisions A to D keep their release
1.2 layouts, byte for byte.

Open, or checked in part:

* The hand-off check now takes its reference from sign-off's own timer and
  compares each port. Compared group by group (`make check-handoff-d` at
  commit 9ad8fa1), revision D passed all 61 checks, the group that release
  1.2 failed included (`mv_valid` now agrees within 4.5 ps). Compared port
  by port, the check fails 27 of 72 group checks on revisions D and E and
  14 on revisions A to C (run 17): the timing models read the hold of the
  AXI read data up to 59 ps optimistic (the model's early clock-to-output of
  `s_axi_rdata[11]` is 730.9 ps, sign-off's early path 655.5 ps), and some
  input ports up to 23 ps apart. These ports keep about 400 ps of hold at
  the block, but an integrator must not trust the models' early arcs on
  them. The cause in the model writer is not traced.
* Setup at SS is +9.1 ps, 0.24 ps less than revision D's, on revision D's
  worst path (the pixel reset synchronizer to the line store's clock gate),
  which no changed net lies on; the cause of the difference was not traced.
  Hold at FF is +2.8 ps.
* DRC is sampled: the main draw and five more seeds judged 325 of 800
  windows with no violation, 32 of the 42 windows that the change touches
  among them; the ten others are listed in `runs/r16_revision_e.rst`.
* The leakage goal of revision D stays missed in revision E (1.991 mW), for
  the reason given under release 1.2.
* The items that release 1.0 leaves open below hold for revision E too.

## Release 1.2

Version 1.2 is commit 603950f. Its release run (run 15, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone beside the locked
limits, 87 minutes) gave `SIGNOFF PASS` for all four revisions with the
record and lock checks passing, 6 of 6 project checks of revision A, 2 of
2 of revision B, 7 of 7 of revision C, 8 of 9 of revision D and 3 of 4
hand-off checks, with the figures below (`runs/r15_release.rst`). The two
failed checks are revision D's leakage goal and one hand-off group, both
listed below. The layouts of A, B and C are the same files as in release
1.1, and that of D as in run 14. Commits after 603950f change documents,
run records, the picture target and two reports that run after sign-off
(`make analysis-d` and `make sram-clocks-d`), and no input of a build or
check.

Release 1.2 adds revision D, the revision to integrate. It carries
revision C's function, register map and bench with revision B's pins, pin
order, port budgets and outline, and lays revision C's synthesized netlist
out anew (`make layout-d`, flow variant `flow/variant_d.tcl`). The analysis
of revision C (`runs/r13_analysis.rst`) found its 8,756 hold cells spent on
scan hops across clock leaves, on SRAMs clocked after their write
registers, and on padding from estimated wires. Revision D stitches the
chains again by clock leaf once the tree stands, moves each SRAM's clock
buffer to a feed that clocks it ahead of its registers, moves cells to RVT
by slack on the routed layout and repairs hold only after that, with the
kit's delay cells. 47 islands of spare cells (NAND2, NOR2, inverter,
buffer, AOI, OAI, a multiplexer and a flop each, 658 cells) give every
logic cell an island within 25 um for metal-only changes
(`doc/mcif_d_spares.tsv`, physical design plan section 11).

![Routed layout of revision D, spare cells selected](doc/images/mcif_d.png)

Revision D's figures come from run 14, the whole sign-off with `--record`
of the layout of commit fa03c97, which has not changed since
(`runs/r14_revision_d.rst`). Revision C's come from run 11c.

| Target or goal | Limit | Revision D | Revision C | Source |
|---|---|---|---|---|
| Pixel clock, SS, 5 % OCV, 25 ps | 842 ps | setup +9.4 ps | +83.5 ps | sign-off, runs 14 and 11c |
| Hold at SS, TT and FF, 8 ps | >= 0 | +28.5, +12.4, +2.8 ps | +20.1, +11.3, +4.5 ps | sign-off |
| Scan shift | 10 ns | setup +746.0 ps, hold +2.8 ps | +756.2, +4.5 ps | sign-off |
| Port budgets (video in/out 421 ps, vector 380, AXI 760) | met | inputs +128.4 / +167.9 ps, outputs +120.4 / +304.7 ps at SS (`clk_pix` / `clk_reg`) | +127.6 / +260.1, +212.7 / +471.1 | `make d-clock-groups`, run 14 |
| Power at SS (goal) | at most 107.0 mW | 105.80 mW | 108.34 mW | sign-off goal |
| Cell area with spares (goal) | at most 8,700 um2 | 8,265.3 um2 (spares 69.9) | 8,879.7 um2 | sign-off goal |
| Hold cells (goal) | at most 4,378, half of C | 1,646 | 8,756 | `make check-d-recovery` |
| Leakage at SS (goal) | at most 1.538 mW, 60 % of C | 1.991 mW (standard cells 0.186) | 2.563 mW (0.758) | `make check-d-recovery`, **missed** |
| Clock tree power | reported | 4.79 mW | 4.78 mW | sign-off |
| Routed cells, taps aside | reported | 48,500 (658 spares) | 54,951 | sign-off |
| Wire length | reported | 505,120 um | 523,835 um | sign-off |
| Pins, pin order, outline | revision B's | unchanged | unchanged | sign-off frozen check, run 14 |
| Scan chains | 16, within 5 % | 740 flops each, 0 mismatches in shift | 739 to 744 | `make checks-d` |
| SLVT share | at most 25 % | 0.67 % | 1.63 % | `make check-d-vt` |
| Static IR drop per rail at SS | at most 3 % | VSS 0.99 %, VDD 0.62 % | 0.82 %, 0.59 % | `make check-d-ir` |
| Clock gating | bars of the check | `clk_pix` 95.6 %, `clk_reg` 62.2 % | same | `make check-d-cg` |
| Spare cells in reach | every logic cell within 25 um | farthest 22.95 um | none | `make check-d-spares` |

Closed: revision D is **signed off**: `SIGNOFF PASS` with `--record` (run
14, 29 passed) and with `--release` (run 15, 30 passed), in both modes at
SS, TT and FF. Its power, area and hold
cell goals are met. The review of the plan found fifteen faults (D1 to D15
in `doc/design_review.rst`), and the region and port-branch refinement of
revision C's ECO showed none. Revisions A, B and C keep their release 1.1
figures.

Open, or checked in part, for revision D:

* The leakage goal is missed and cannot be met by a layout: the SRAMs'
  typical view leaks 1.805 mW, more than the goal's 1.538 mW. The standard
  cells leak 0.186 mW, 24.5 % of revision C's.
* The hand-off check passes 59 of 60 groups. The slow functional model
  gives `mv_valid` +28.6 ps of setup, which is right: the flow's flat
  timing of the same path, from `mv_valid` to the `mv_ready` register,
  gives +27.9 ps. Sign-off keeps only the worst path of each register,
  which at that register starts at the reset synchronizer (+21.5 ps), so
  its figure for the vector ports (+120.4 ps) leaves the path out, and the
  check reads the model 92 ps pessimistic. The check's reference is at
  fault, not the model; it stays failed.
* Setup at SS is +9.4 ps, since the move to RVT spends slack down to 15 ps
  in the flow's timing, and hold at FF is +2.8 ps.
* About 1,600 of the 1,646 hold cells serve ends that sign-off finds to
  need none: the flow's hold repair times both corners in one session,
  where it reads hold misses that one corner a session does not show.
* The skew between `clk_pix` leaves is left to the tree builder's 30 ps
  bound.
* DRC is sampled; the draws and the windows that they judged are in
  `runs/r14_revision_d.rst`.
* The items that release 1.0 leaves open below hold for revision D too.

## Release 1.1

Version 1.1 is commit bb13ddf. Its release run (run 12, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone beside the locked
limits, 59 minutes) gave `SIGNOFF PASS` for all three revisions with the
record and lock checks passing, 6 of 6 project checks of revision A, 2 of
2 of revision B, 7 of 7 of revision C and 3 of 3 hand-off checks, with the
figures below (`runs/r12_release.rst`). Commits after bb13ddf change
documents and run records alone, and no input of a build or check.

Release 1.1 adds revision C. It brings one new register, `REL_MIN` at
0x02C (field [3:0], reset 0, loaded into the shadow copy at each frame
start): a block vector whose reliability lies below it is not filtered, so
its pixels leave with their luma unchanged. At the reset value the output
equals that of release 1.0 bit for bit. The change is a patch on a copy of
the released RTL (`eco/rev_c/`) and a functional ECO on the routed revision
B database (`make eco-c`). The ECO copies the fan-in cones of the 25
changed or new register bits from the new netlist, hangs the 12 new flops
on existing clock leaves and in existing scan chains, removes the gates
that drive nothing, places the new cells with every old cell locked,
routes the touched nets again and repairs with new cells only. Revisions A
and B still build from `rtl/`, to the same synthesized netlist, byte for
byte, and the same layouts.

Revision C's figures below come from run 11c, the whole sign-off with
`--record` of the layout of commit dc5a248, which has not changed since
(`runs/r11_revision_c.rst`).

| Target | Limit | Revision C | Source |
|---|---|---|---|
| Pixel clock, SS, 5 % OCV, 25 ps | 842 ps | setup +83.5 ps | sign-off, run 11c |
| Hold at SS, TT and FF, 8 ps | >= 0 | +20.1, +11.3, +4.5 ps | sign-off, run 11c |
| Scan shift | 10 ns | setup +756.2 ps, hold +4.5 ps | sign-off, run 11c |
| Throughput, extra latency L | 1 clock per pixel, at most 40 | 1.000, 25 | sign-off bench, run 11c |
| Port budgets (video in/out 421 ps, vector 380, AXI 760) | met | inputs +127.6 / +260.1 ps, outputs +212.7 / +471.1 ps at SS (`clk_pix` / `clk_reg`) | `make eco-c-clock-groups`, run 11c |
| Cells added | at most 1 % (548) | 163 (55 removed, 0 resized) | sign-off frozen, run 11c |
| Cells moved | at most 1 % (548), none planned | 0 | sign-off frozen, run 11c |
| Clock tree, pins, pin order, outline | unchanged | unchanged, 12 new sinks on existing leaves | sign-off frozen, run 11c |
| `REL_MIN` paths, setup SS / hold FF | >= 0 | shadow load +529.1 / +15.1 ps, `REL_MIN` to the gain +339.1 / +45.9 ps | `make eco-c-paths`, run 11c |
| Scan chains | 16, within 5 % | 739 to 744 flops, 0 mismatches in shift | `make checks-c`, run 11c |
| Outline, die area | 77,060 um2 | 77,059.5 um2 | sign-off goals, run 11c |
| SLVT share | at most 25 % | 1.63 % | `make checks-c`, run 11c |
| Static IR drop per rail at SS | at most 3 % | VSS 0.82 %, VDD 0.59 % | sign-off ir and `make checks-c`, run 11c |
| Coverage, lines and branches | 90 % | 100 %, 99.7 % | sign-off, run 11c |
| Mutants, all and control | 85 %, 70 % | 96.7 %, 85.0 % (the 4 survivors of release 1.0) | sign-off, run 11c |
| Power at the power corner | reported | 108.3 mW, of it 86.7 mW in the SRAMs (estimate) | sign-off, run 11c |

The worst slack of each clock group of revision C is given below in ps
(`make eco-c-clock-groups`, run 11c).

| Launch | Capture | Setup SS | Hold SS | Setup FF | Hold FF |
|---|---|---|---|---|---|
| `clk_pix` | `clk_pix` | +83.5 | +20.1 | +418.9 | +4.5 |
| `clk_reg` | `clk_reg` | +729.3 | +32.3 | +780.4 | +9.8 |
| `clk_pix` | `clk_reg` | +484.7 | +63.3 | +644.6 | +7.4 |
| `clk_reg` | `clk_pix` | +141.2 | +58.3 | +449.3 | +12.6 |
| inputs | `clk_pix` / `clk_reg` | +127.6 / +260.1 | +38.9 / +30.8 | +262.4 / +503.6 | +14.0 / +11.9 |
| `clk_pix` / `clk_reg` | outputs | +212.7 / +471.1 | +91.9 / +175.9 | +302.3 / +657.4 | +46.9 / +89.1 |

Closed: revision C is **signed off** with nothing pending: `SIGNOFF PASS`
with `--record` (run 11c) and with `--release` (run 12), with 7 of 7
project checks (`make checks-c`) and its hand-off check (pins 5 of 5,
timing 60 of 60). Revisions A and B keep their release 1.0 figures, and
their layouts are the same files as in release 1.0. The review of the
change found three faults (a clock-gating bar that `REL_MIN` broke, the
scan cycle count of the documents, SRAM placement left unchecked), each
fixed and covered (`doc/design_review.rst`, C1 to C3).

Open, or checked in part, for revision C:

* DRC judges 160 sampled windows a draw, favouring those with more wire.
  Six draws of revision C passed and judged 328 of the 800 windows: 79 of
  the 141 that the ECO's cells and rerouted nets touch, all 8 densest
  crossbar windows, 24 of 28 macro channel crossings, and 2 of the 19
  windows of the video out nets. The 62, 17 and 4 windows that no draw
  reached are listed in `runs/r11_revision_c.rst`, section 6. The router's
  check and sign-off's routing check, which read every wire, found nothing.
* 35 new cells stand more than 12 rows from their start, the farthest
  89 um, since no site nearer was free. Timing is met with them there.
* The items that release 1.0 leaves open below hold for revision C too.

## Release 1.0

Version 1.0 is commit 47121e5. Its release run (run 10, `make signoff
THREADS=8 SIGNOFF_FLAGS=--release` from a fresh clone beside the locked
limits, 60 minutes) gave `SIGNOFF PASS` for both revisions with the record
and lock checks passing, 6 of 6 project checks, 2 of 2 revision B checks
and both hand-off checks, with the figures of run 09 below. It hands chip
integration both revisions of `mcif`: the routed
databases with GDS, the constraints, the pin orders, the timing models,
abstract, parasitics and netlists (`make handoff`), and the run records.
The integration notes (`doc/integration.rst`) give the pin orders, the
clock and reset rules, the port timing with the hold margins, the power
and IR figures, the scan chains and the ECO record.

Closed: both revisions are **signed off** with nothing pending. Run 09 is
the whole sign-off of the layout of commit 05acb02, with 16 balanced scan
chains and a placement density of 0.50: `SIGNOFF PASS` for `mcif`
(revision A) and for `mcif_eco` (revision B), in both modes at SS, TT and
FF, and again with `--release`, with 6 of 6 project checks and both
revision B checks. The layouts of both revisions have not changed since,
and their RTL has been frozen since commit 97c6588 (revision C patches a
copy). Every figure below comes from run 09 unless it names another run.

Open, or checked in part:

* DRC judges a sample of the die's 800 windows of 10 um (160 a draw). Two
  draws of each revision judged 227: the crossbar's 8 densest windows, 24
  of the 28 macro channel crossings, and only 1 of the 19 windows that
  revision B's rerouted video out nets cross. The windows that no draw
  reached are listed in `runs/r09_closure.rst`, section 6.
* SRAM timing and power rest on typical-only views, so paths through the
  SRAMs, the power figure and the IR drop are estimates.
* Device-level LVS and antenna rules: the kit has neither.
* Hold at FF is thin: +4.3 ps, on the write data of a line-store SRAM.
* The hand-off check holds the black-box models to sign-off within +10 and
  -20 ps; the register interface reads up to 16.6 ps pessimistic, because
  sign-off counts its budget from another register of the `clk_reg` tree.

## Targets and Results

The table compares each target with the measured figure of revision A's
release 1.0 layout (run 09). Revision A's layout of release 1.6 differs;
its sign-off figures are those of run 25 in the Release 1.6 section.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, SS 0.63 V 100 C, 5 % OCV, 25 ps | 842 ps | setup +83.5 ps | sign-off, run 09 |
| Worst setup and hold by clock group, SS / FF | >= 0 | see the table below | `make clock-groups`, run 09 |
| Hold at SS, TT and FF, 8 ps | >= 0 | +20.1, +11.3, +4.3 ps | sign-off, run 09 |
| Scan shift, both clocks | 10 ns | setup +756.2 ps, hold +4.3 ps | sign-off, run 09 |
| Throughput | 1 clock per pixel | 1.000 (`bench_clocks_per_pixel`) | sign-off, run 09 |
| Extra latency L | at most 40 clocks | 25 (`bench_extra_latency`) | sign-off, run 09 |
| Port budgets (video in/out 337, vector 380, AXI 760 ps) | met | inputs +127.5 ps, outputs +219.8 ps at SS | sign-off, run 09 |
| Revision B budgets (video in/out 421 ps), binding | met | inputs +127.5 ps, outputs +212.8 ps at SS | sign-off, run 09 |
| Revision B cells added or moved | at most 3 % (1,645) | 0 added, 0 moved, 23 nets routed again | sign-off frozen, run 09 |
| Instances | about 50,000 | 44,814 placed, 54,843 routed (13 taps, the largest tap count; no logic added for size) | layout, run 09 |
| Outline, die area | 77,060 um2 | 77,059.5 um2 | sign-off goals, run 09 |
| Clock skew and port skew | sign-off limits | 46.9 ps, 21.5 ps (clocks PASS) | sign-off, run 09 |
| Insertion delay, `clk_reg` against `clk_pix` flops | within 20 ps at SS and FF | +6.6 ps at SS, +8.5 ps at FF | `make check-clocks`, run 09 |
| SLVT share | at most 25 % | 1.63 % | `make check-vt`, run 09 |
| Utilization over the L core | 48 % | 46.5 % at placement | `make check-floorplan`, run 09 |
| Signal layers | M1 to M7 | M2 to M7 (routing PASS) | sign-off, run 09 |
| DRC | no marker | 0 on 160 windows a draw (drc PASS) | sign-off, run 09 |
| Static IR drop per rail at SS | at most 3 % | VSS 0.82 %, VDD 0.59 % | sign-off ir and `make check-ir`, run 09 |
| Clock gating | every bank with an enable | 95.2 % of flops behind 269 gates | `make check-cg`, run 09 |
| Scan chains | 16, within 5 % | 739 to 740 flops, one lockup latch, 0 mismatches in shift | `make check-floorplan check-scan`, run 09 |
| No control output unknown after reset | none | 12 of 12 outputs known | `make check-reset`, run 09 |
| Coverage, lines and branches | 90 % | 100 %, 99.7 % | sign-off, run 09 |
| Mutants, all and control | 85 %, 70 % | 96.7 %, 85.0 % (4 survivors, each unobservable at the ports) | sign-off, run 09 |
| Power at the power corner | reported | 108.3 mW, of it 86.7 mW in the SRAMs (estimate) | sign-off, run 09 |

The instance count is the size of the design at 13 taps, which is the
largest tap count. Its gap to the estimate of 50,000 comes from the units
outside the crossbar and from the hold and clock-tree cells that arrive
only after placement (Physical Design Plan, section 3).

The worst slack of each clock group, from sign-off's timing facts, is
given below in ps. Revision B has the same figures, but for outputs on
`clk_pix` (+212.8 at SS and +46.9 at FF).

| Launch | Capture | Setup SS | Hold SS | Setup FF | Hold FF |
|---|---|---|---|---|---|
| `clk_pix` | `clk_pix` | +83.5 | +20.1 | +418.5 | +4.3 |
| `clk_reg` | `clk_reg` | +761.2 | +31.7 | +782.6 | +9.7 |
| `clk_pix` | `clk_reg` | +491.3 | +104.7 | +639.7 | +34.4 |
| `clk_reg` | `clk_pix` | +145.3 | +58.4 | +451.9 | +12.8 |
| inputs | `clk_pix` / `clk_reg` | +127.5 / +263.4 | +38.7 / +31.6 | +262.5 / +499.2 | +14.0 / +12.3 |
| `clk_pix` / `clk_reg` | outputs | +219.8 / +470.2 | +93.1 / +190.0 | +311.1 / +656.9 | +47.6 / +95.9 |

The run records in `runs/` give the cause and fix behind each figure.

## Building

The project needs the sign-off command `signoff` and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
the ASAP7 platform of the open flow. `build/` is a link to a folder under
`/var/cache` and holds every product.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and check-script tests, sign-off's lock, design, bench and mutant checks (and lock, design and bench of revisions C, E, F and G, lock and design of revision D, the mutants of revisions E, F and G), synthesis, the flow through global placement, the early sign-off check, the equivalence proof, the floorplan and scan check, and revision D's placement with its spare check |
| `make finish views` | Every stage to GDS and the timing models, abstract, netlist, SPEF and SDC |
| `make eco eco-views` | Revision B: the pin-move ECO on the finished revision A layout, and its views |
| `make eco-c eco-c-views` | Revision C: the patched RTL, its synthesis, the functional ECO on the routed revision B layout, and its views |
| `make bench-c checks-c eco-c-paths` | Revision C: its twelve testbench runs, its project checks, and the slack of its new paths |
| `make layout-d views-d checks-d` | Revision D: every stage to GDS from revision C's netlist, its views, and its project checks |
| `make bench-e layout-e views-e checks-e` | Revision E: its testbench runs, every stage to GDS on revision D's flow, its views, and its project checks |
| `make bench-f layout-f views-f checks-f` | Revision F: its twelve testbench runs, every stage to GDS at 701.4 ps, its views, and its project checks |
| `make paths-f-place paths-f-cts paths-f sram-clocks-f mutants-f` | Revision F: the worst path of each unit and stage with its class at placement, after the tree and finished, the SRAM clock leads, and the mutants of its RTL change |
| `make mutants-e spares-e` | Revision E: the mutants of its RTL change, and its list of spare cells |
| `make scan-enable` | Every revision: `scan_en`'s slack and its arrival at the scan flops, clock gates and SRAM pins in scan shift |
| `make analysis-c analysis-d sram-clocks-d spares-d` | Hold cells by class with their need, power by kind, SRAM clock leads, and the list of spare cells |
| `make handoff check-handoff` | The hand-off folder of each revision with its manifest, and the check of its abstract and timing models (pins, signed layout, sign-off comparison, clock-tree arcs, chip context) |
| `make check-handoff-probes` | The hand-off check of revision E on its models made wrong on purpose in six ways; each must fail the comparisons it aims at |
| `make signoff` | The seven revisions to GDS with their hand-off folders, the whole sign-off run of each (`SIGNOFF_FLAGS=--release` for the release bars), the project's own checks, the hand-off checks and the clock-group reports |
| `make checks eco-checks` | The project's checks of the finished layouts |
| `make clock-groups region-report unit-counts drc-windows` | Reports: slack by clock group, utilization and congestion by region, cells by unit, DRC windows judged |
| `make bench` | The testbench on the RTL: the runs of `tb/runs.txt` and `tb/runs_more.txt` |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, physical design plan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`), as released for revisions A and B |
| `eco/` | Revision C: the RTL patch, its registers and its named paths; revision E: the RTL patch, and the spare connections and scan joins of its metal-only change, which runs at commit cca943e and is outside the build |
| `designs/` | The design descriptions of revisions C (also D), E, F and G |
| `variants/` | Revisions F and G: their RTL patches on top of revision E's |
| `model/` | Bit-exact reference model and its tests |
| `tb/`, `tests/` | Testbench, case generator and generated cases |
| `constraints/` | SDC by mode and revision |
| `flow/`, `pins/` | Layout stages and pin-order files |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configurations, locked limits (revision F's among them), revision B budgets |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the tools, with their versions |

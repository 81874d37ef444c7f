# Panzhihua-MCIF

Panzhihua-MCIF is the motion-compensated inverse filter of a 4K120 LCD TV
processor. It sits between the frame-rate converter and the panel output
stage, and cancels the hold-type blur of the panel by sharpening each luma
pixel along its motion vector: 13 bilinear taps along the vector, a box
average, and a gain that reliability and local noise reduce. It runs one
pixel per clock at 1.188 GHz in ASAP7 and emits every pixel three lines plus
25 clocks after it entered. The block `mcif` is one flat level with 14 SRAM
macros on an L-shaped die of 392.58 x 196.29 um.

![Routed layout of revision A](doc/images/mcif_routed.png)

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
revision B checks. The layout has not changed since. The RTL has been
frozen since commit 97c6588. Every figure below comes from run 09 unless
it names another run. Commits after 47121e5 add run records and run
names to the documents alone.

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

The table compares each target with the measured figure.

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
| `make ci` | The test command: model and check-script tests, sign-off's lock, design, bench and mutant checks, synthesis, the flow through global placement, the early sign-off check, the equivalence proof and the floorplan and scan check |
| `make finish views` | Every stage to GDS and the timing models, abstract, netlist, SPEF and SDC |
| `make eco eco-views` | Revision B: the pin-move ECO on the finished revision A layout, and its views |
| `make handoff check-handoff` | The hand-off folder of each revision with its manifest, and the check of its abstract and timing models |
| `make signoff` | Both revisions to GDS with their hand-off folders, the whole sign-off run of each (`SIGNOFF_FLAGS=--release` for the release bars), the project's own checks, the hand-off check and the clock-group reports |
| `make checks eco-checks` | The project's checks of the finished layouts |
| `make clock-groups region-report unit-counts drc-windows` | Reports: slack by clock group, utilization and congestion by region, cells by unit, DRC windows judged |
| `make bench` | The testbench on the RTL |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, physical design plan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `model/` | Bit-exact reference model and its tests |
| `tb/`, `tests/` | Testbench, case generator and generated cases |
| `constraints/` | SDC by mode and revision |
| `flow/`, `pins/` | Layout stages and pin-order files |
| `scripts/` | The project's own checks and reports |
| `signoff/` | Sign-off configurations, locked limits, revision B budgets |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the tools, with their versions |

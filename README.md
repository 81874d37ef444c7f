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

## Status

Both revisions are **signed off**. Revision A passed the whole sign-off
runs 05 (commit 4ee356b) and 06 (commit 6b8d40a, same layout, stronger
testbench) with `SIGNOFF PASS`, in both modes at SS, TT and FF. Revision B,
which moves video out to the east end of the south edge, was made as an ECO
on the routed revision A layout (`make eco`) and passed run 07 (commit
e4cfd63) with `SIGNOFF PASS`: 23 pins moved, 23 nets routed again, and no
cell added, moved, resized or removed. The RTL has been frozen since commit
97c6588. Every figure below comes from the revision A layout of commit
4ee356b, except the revision B rows, and names the run that made it. The
revision B layout is pictured in `doc/images/mcif_eco.png`.

Open item:

* `scan_chain_balance` (in `signoff/pending`): the `clk_reg` domain has only
  148 flops, so with one clock domain in each chain its chain cannot come
  within 5 % of the 15 `clk_pix` chains of 778 to 779 flops.

## Targets and Results

The table compares each target with the measured figure.

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, SS 0.63 V 100 C, 5 % OCV, 25 ps | 842 ps | setup +39.3 ps | sign-off, run 05 |
| Register clock | 1684 ps | included in the worst setup slack above | sign-off, run 05 |
| Hold at SS, TT and FF, 8 ps | >= 0 | +3.7 ps at FF, +9.9 ps at TT, +16.1 ps at SS | sign-off, run 05 |
| Scan shift, both clocks | 10 ns | setup +774 ps, hold +3.7 ps | sign-off, run 05 |
| Throughput | 1 clock per pixel | 1.000 (`bench_clocks_per_pixel`) | sign-off, run 05 |
| Extra latency L | at most 40 clocks | 25 (`bench_extra_latency`) | sign-off, run 05 |
| Port budgets (video in/out 337, vector 380, AXI 760 ps) | met | sign-off slack and sdc PASS | sign-off, run 05 |
| Revision B budgets on revision A (video 421 ps) | met | video in +173.0 ps, video out +215.8 ps | `make whatif-b`, run 05 |
| Revision B, signed off on its own layout | every target above | PASS; video out +211.3 ps at SS | sign-off and `make eco-ports`, run 07 |
| Revision B cells added or moved | at most 3 % (1,669) | 0 added, 0 moved, 23 nets routed again | sign-off frozen, run 07 |
| Clock skew and port skew | sign-off limits | 60.4 ps, 25.6 ps (clocks PASS) | sign-off, run 05 |
| Insertion delay, `clk_reg` against `clk_pix` flops | within 20 ps at SS and FF | 267.3 and 255.9 ps at SS (-11.4 ps), -3.1 ps at FF | `make check-clocks`, run 05 |
| SLVT share | at most 25 % | 0.02 % | `make check-vt`, run 05 |
| Utilization over the L core | 48 % | 48.4 % routed, 46.5 % placed | run 05, `make check-floorplan` |
| Signal layers | M1 to M7 | M2 to M7 (routing PASS) | sign-off, run 05 |
| DRC | no marker | 0 on 160 windows (drc PASS) | sign-off, run 05 |
| Static IR drop per rail at SS | at most 3 % | VDD 0.95 %, VSS 0.90 % | sign-off ir and `make check-ir`, run 05 |
| Clock gating | every bank with an enable | 95.2 % of flops behind 269 gates | `make check-cg`, run 05 |
| Scan chains | 16, one clock each, within 5 % | 16 chains shift clean; 148 against 779 flops (open) | `make check-scan`, run 05 |
| No control output unknown after reset | none | 12 of 12 outputs known | `make check-reset`, run 05 |
| Coverage, lines and branches | 90 % | 100 %, 99.7 % | sign-off, run 05 |
| Mutants, all and control | 85 %, 70 % | 96.7 %, 85.0 % (4 survivors, each unobservable at the ports) | sign-off, run 06 |
| Power at the power corner | reported | 107.8 mW, of it 86.6 mW in the SRAMs | sign-off, run 05 |

The block has 41,802 cells after synthesis, 44,427 placed instances and
55,656 cells after routing (well taps and fill aside), with 13 filter
taps. The run
records in `runs/` give the cause and fix behind each figure.

## Building

The project needs the sign-off command `signoff` and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
the ASAP7 platform of the open flow. `build/` is a link to a folder under
`/var/cache` and holds every product.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and check-script tests, sign-off's lock, design, bench and mutant checks, synthesis, the flow through global placement, the early sign-off check, the equivalence proof and the floorplan and scan check |
| `make finish views` | Every stage to GDS and the hand-off views (LEF, Liberty per mode and corner, clock arrival, netlist, SPEF, SDC) |
| `make signoff` | The above and revision B, then the whole sign-off run of both revisions and the project's own checks (57 minutes with 8 threads from a clean checkout, run 08) |
| `make bench` | The testbench on the RTL |
| `make whatif-b` | Revision A timed with revision B's port budgets |
| `make eco eco-views` | Revision B: the pin-move ECO on the finished revision A layout, and its views |
| `make eco-checks eco-ports` | Revision B: floorplan, pin order and IR checks, and its port slack |
| `make handoff` | Both revisions' views gathered in `build/handoff/mcif_a` and `mcif_b`, each with a manifest |
| `make check-handoff` | The abstract's pins against the pin order, and the timing models as black boxes against sign-off's port slack |

## Contents

| Folder | Contents |
|---|---|
| `doc/` | Specification, interface, physical design plan, integration notes, design review |
| `rtl/` | SystemVerilog, one module per file (`rtl/files.f`) |
| `model/` | Bit-exact reference model and its tests |
| `tb/`, `tests/` | Testbench, case generator and generated cases |
| `constraints/` | SDC by mode and revision |
| `flow/`, `pins/` | Layout stages and pin-order files |
| `scripts/` | The project's own checks |
| `signoff/` | Sign-off configuration, locked limits, open items |
| `runs/` | Run table and run records |
| `tools/` | Everything that names the tools, with their versions |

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

Revision A runs from RTL to GDS and hand-off views. It is **not signed
off**: the whole sign-off run (run 03) fails on static IR drop of VDD,
clock-port skew and clock-pin slew of a few registers, one M4 spacing
marker, and the items listed in `signoff/pending`. Revision B, the pin-move
ECO, is not started. The figures below come from commit 62b3374 and the
runs named in the table.

## Targets and Results

| Target | Limit | Measured | Source |
|---|---|---|---|
| Pixel clock, SS 0.63 V 100 C, 5 % OCV, 25 ps | 842 ps | setup +59 ps (flow), sign-off slack PASS | run 03 |
| Register clock | 1684 ps | sign-off slack PASS | run 03 |
| Hold at SS and FF, 8 ps | >= 0 | sign-off slack PASS, worst +7.5 ps (flow, FF) | run 03 |
| Scan shift, both clocks | 10 ns | setup +771 ps, hold PASS | run 03 |
| Throughput | 1 clock per pixel | 1.000 (`bench_clocks_per_pixel`) | run 03 |
| Extra latency L | at most 40 clocks | 25 (`bench_extra_latency`) | run 03 |
| Port budgets (video in/out 337, vector 380, AXI 760 ps) | met | sign-off slack and sdc PASS | run 03 |
| Revision B budgets on revision A (video 421 ps) | met | video in +182 ps, video out +208 ps | `make whatif-b`, run 03 |
| SLVT share | at most 25 % | 0.41 % | `make check-vt`, run 03 |
| Utilization over the L core | 48 % | 48.3 % | run 02 |
| Signal layers | M1 to M7 | PASS (sign-off routing) | run 03 |
| Static IR drop per rail at SS | at most 3 % | VDD 478 % (open), VSS 1.66 % | run 03 |
| Clock gating | every bank with an enable | 95.2 % of flops behind 269 gates | `make check-cg` |
| Scan chains | 16, one clock each | 16 chains shift clean; clk_reg chain 148 flops against 689 | `make check-scan` |
| No control output unknown after reset | none | PASS | `make check-reset` |
| Coverage, lines and branches | 90 % | PASS | run 03 |
| Mutants, all and control | 26 of 30, 14 of 20 | 28 of 30, 17 of 20 (13 taps) | `signoff --only mutants` |

## Building

The project needs the sign-off command `signoff` and the synthesis,
layout, simulation and equivalence tools named in `tools/README.rst`, with
the ASAP7 platform of the open flow. `build/` is a link to a folder under
`/var/cache` and holds every product.

| Command | What it does |
|---|---|
| `make ci` | The test command: model and check-script tests, sign-off's lock, design, bench and mutant checks, synthesis, the flow through global placement, the early sign-off check, the equivalence proof and the floorplan and scan check |
| `make finish views` | Every stage to GDS and the hand-off views (LEF, Liberty per corner, netlist, SPEF, SDC) |
| `make signoff` | The above, then the whole sign-off run and the project's own checks |
| `make bench` | The testbench on the RTL |
| `make whatif-b` | Revision A timed with revision B's port budgets |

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

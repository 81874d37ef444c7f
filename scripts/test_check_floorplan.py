# ============================================================================
# test_check_floorplan.py : floorplan check on a small made-up layout
# ============================================================================

import subprocess
import sys
from pathlib import Path

import pytest

SCRIPT = Path(__file__).with_name("check_floorplan.py")

# A 200 x 100 um L with the notch at x > 100, y > 50, rows of 2.7 um
DIE_W, DIE_H = 200.0, 100.0
MARGIN, SITE, ROW = 1.08, 0.054, 2.7
CORE_X1 = CORE_Y1 = MARGIN
CORE_X2 = MARGIN + int((DIE_W - 2 * MARGIN) / SITE) * SITE
CORE_Y2 = MARGIN + int((DIE_H - 2 * MARGIN) / ROW) * ROW
CORE_XN = MARGIN + int((DIE_W / 2 - 2 * MARGIN) / SITE) * SITE
CORE_YN = MARGIN + int((DIE_H / 2 - 2 * MARGIN) / ROW) * ROW
CORE_AREA = (CORE_X2 - CORE_X1) * (CORE_Y2 - CORE_Y1) - (CORE_X2 - CORE_XN) * (CORE_Y2 - CORE_YN)

LINE_W, LINE_H = 4.0, 20.0
VECTOR_H = 10.0
CELL_W = 10.0
FLOP_W = 1.35
TAP_W = 0.108

CHAINS = 16
CHAIN_LENGTH = 2

CELLS_LEF = f"""
MACRO TAP
  CLASS CORE WELLTAP ;
  SIZE {TAP_W} BY {ROW} ;
  PIN VDD DIRECTION INOUT ; USE POWER ; END VDD
END TAP
MACRO BIG
  CLASS CORE ;
  SIZE {CELL_W} BY {ROW} ;
  PIN A
    DIRECTION INPUT ;
    USE SIGNAL ;
  END A
  PIN Y
    DIRECTION OUTPUT ;
    USE SIGNAL ;
  END Y
END BIG
MACRO SDFHx1
  CLASS CORE ;
  SIZE {FLOP_W} BY {ROW} ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN SE
    DIRECTION INPUT ;
  END SE
  PIN SI
    DIRECTION INPUT ;
  END SI
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN QN
    DIRECTION OUTPUT ;
  END QN
END SDFHx1
MACRO DLLx1
  CLASS CORE ;
  SIZE {FLOP_W} BY {ROW} ;
  PIN D
    DIRECTION INPUT ;
  END D
  PIN CLK
    DIRECTION INPUT ;
    USE CLOCK ;
  END CLK
  PIN Q
    DIRECTION OUTPUT ;
  END Q
END DLLx1
"""


def block_lef(name, height):
    return f"""
MACRO {name}
  CLASS BLOCK ;
  SIZE {LINE_W} BY {height} ;
  PIN rd
    DIRECTION OUTPUT ;
    USE SIGNAL ;
    PORT
      LAYER M4 ;
      RECT 0.000 1.000 0.024 1.024 ;
    END
  END rd
  PIN VDD
    DIRECTION INOUT ;
    USE POWER ;
    PORT
      LAYER M4 ;
      RECT 0.048 0.000 3.900 0.096 ;
    END
  END VDD
END {name}
"""


def dbu(value):
    return int(round(value * 1000))


def pin_order():
    south = []
    for i in range(CHAINS):
        south += [f"scan_in[{i}]", f"scan_out[{i}]"]
    south += ["clk", "clk_reg"]
    return ([("south", p) for p in south] + [("east", "vo_a"), ("east", "vo_b")]
            + [("north", "ax_0"), ("north", "ax_1")] + [("west", "vi_0"), ("west", "vi_1")])


def pin_box(edge):
    return {"south": "( -20 0 ) ( 20 80 )", "north": "( -20 -80 ) ( 20 0 )",
            "west": "( 0 -20 ) ( 80 20 )", "east": "( -80 -20 ) ( 0 20 )"}[edge]


def pin_place(edge, index):
    if edge == "south":
        return 101.0 + index, 0.0
    if edge == "east":
        return DIE_W, 10.0 + 10.0 * index
    if edge == "north":
        return 60.0 - 10.0 * index, DIE_H
    return 0.0, 40.0 - 10.0 * index


def write_layout(folder, move_cell=None, pin_edges=None, stage1_last=False, lockup="launch",
                 unbalanced=False, spare_flop=False):
    """A layout that meets every target, with one fault made on request."""
    folder.mkdir(parents=True, exist_ok=True)
    (folder / "tech.lef").write_text("VERSION 5.8 ;\n")
    (folder / "cells.lef").write_text(CELLS_LEF)
    (folder / "macros.lef").write_text(block_lef("RAM_LINE", LINE_H) + block_lef("RAM_VEC", VECTOR_H))
    (folder / "settings.tcl").write_text(f"""
set die_height {DIE_H}
set die_width  {DIE_W}
set core_margin {MARGIN}
set site_width {SITE}
set row_height {ROW}
set tech_lef   {folder / 'tech.lef'}
set cell_lefs  [list {folder / 'cells.lef'}]
set macro_lefs [list {folder / 'macros.lef'}]
set sram_line   RAM_LINE
set sram_vector RAM_VEC
set tap_cell    TAP
set routing_layer_max M7
set scan_chains  {CHAINS}
set scan_in_port  scan_in
set scan_out_port scan_out
set scan_no_end  {{*.stage1$*}}
""")
    order = pin_order()
    (folder / "mcif.pins").write_text("".join(f"{edge} {port}\n" for edge, port in order))

    components = []
    rows = []
    row_count = int((CORE_Y2 - CORE_Y1) / ROW + 0.5)
    for k in range(row_count):
        y = CORE_Y1 + k * ROW
        x2 = CORE_X2 if y < CORE_YN - 1e-6 else CORE_XN
        sites = int(round((x2 - CORE_X1) / SITE))
        rows.append(f"ROW ROW_{k} core {dbu(CORE_X1)} {dbu(y)} N DO {sites} BY 1 STEP {dbu(SITE)} 0 ;")
        for t, tap_x in enumerate(range(25, int(x2), 50)):
            components.append((f"TAP_{k}_{t}", "TAP", tap_x, y, "N"))

    # Macros: two rows of three pin-facing pairs, the vector banks east of them
    macro_area = 0.0
    for r, y in enumerate([2.16, CORE_Y2 - LINE_H - 0.5]):
        x = 15.12
        for p in range(3):
            components.append((f"line_{r}_{p}_west", "RAM_LINE", x, y, "FN"))
            x += LINE_W + 12.96
            components.append((f"line_{r}_{p}_east", "RAM_LINE", x, y, "N"))
            x += LINE_W
            macro_area += 2 * LINE_W * LINE_H
    for v in range(2):
        components.append((f"vector_{v}", "RAM_VEC", x, CORE_Y2 - LINE_H - 0.5 + v * VECTOR_H, "FN"))
        macro_area += LINE_W * VECTOR_H

    # Scan flops, two to a chain. Chain 1 shifts from a clk_reg flop into a
    # clk flop, through a lockup latch unless a fault leaves it out.
    flops = []
    for i in range(CHAINS):
        length = CHAIN_LENGTH
        if unbalanced and i in (2, 3):
            length += 1 if i == 2 else -1
        chain = [f"u_chain{i}.bit{b}" for b in range(length)]
        if i == 0:
            chain[0] = "u_sync.stage1$_DFF_P_"
            if stage1_last:
                chain.reverse()
        flops.append(chain)
        for b, name in enumerate(chain):
            components.append((name, "SDFHx1", 102.0 + 3.0 * i, CORE_Y1 + (16 + b) * ROW, "N"))
    register_flops = {flops[1][0]}
    latch_clock = {"launch": "clk_reg", "capture": "clk"}.get(lockup)
    if latch_clock:
        components.append(("scan_lockup_1", "DLLx1", 105.0, CORE_Y1 + 15 * ROW, "N"))

    # Cells to bring the core to 48 %
    used = macro_area + sum(TAP_W * ROW for c in components if c[1] == "TAP") \
        + CHAINS * CHAIN_LENGTH * FLOP_W * ROW
    count = int(round((0.48 * CORE_AREA - used) / (CELL_W * ROW)))
    spots = [(100.0 + 11.0 * i, CORE_Y1 + k * ROW) for k in range(1, 15) for i in range(8)]
    spots += [(16.0 + 11.0 * i, CORE_Y1 + k * ROW) for k in range(9, 27) for i in range(7)]
    for n in range(count):
        x, y = spots[n]
        components.append((f"cell_{n}", "BIG", x, y, "N"))
    if spare_flop:
        components.append(("spare_0_flop", "SDFHx1", 160.0, CORE_Y1 + 10 * ROW, "N"))
    if move_cell:
        name, master, _, _, orient = components[-1]
        components[-1] = (name, master, *move_cell, orient)

    comp_text = "".join(f"    - {n} {m} + PLACED ( {dbu(x)} {dbu(y)} ) {o} ;\n"
                        for n, m, x, y, o in components)

    pins = []
    edges = pin_edges or {}
    by_edge = {}
    for edge, port in order:
        index = by_edge.setdefault(edge, 0)
        by_edge[edge] += 1
        place_edge = edges.get(port, edge)
        x, y = pin_place(place_edge, index if place_edge == edge else 3)
        direction = "OUTPUT" if port.startswith(("scan_out", "vo_")) else "INPUT"
        pins.append(f"    - {port} + NET {port} + DIRECTION {direction} + USE SIGNAL\n"
                    f"      + LAYER M5 {pin_box(place_edge)} + PLACED ( {dbu(x)} {dbu(y)} ) N ;\n")

    sinks = {"clk": [f for c in flops for f in c if f not in register_flops],
             "clk_reg": sorted(register_flops)}
    nets = []
    for clock, names in sinks.items():
        latch = " ( scan_lockup_1 CLK )" if latch_clock == clock else ""
        nets.append(f"    - {clock} ( PIN {clock} )" + "".join(f" ( {f} CLK )" for f in names)
                    + latch + " + USE SIGNAL ;\n")
    for i, chain in enumerate(flops):
        nets.append(f"    - scan_in[{i}] ( PIN scan_in[{i}] ) ( {chain[0]} SI ) + USE SIGNAL ;\n")
        for a, b in zip(chain, chain[1:]):
            if i == 1 and latch_clock:
                nets.append(f"    - {a}_q ( {a} QN ) ( scan_lockup_1 D ) + USE SIGNAL ;\n")
                nets.append(f"    - scan_lockup_1_q ( scan_lockup_1 Q ) ( {b} SI ) + USE SIGNAL ;\n")
                continue
            nets.append(f"    - {a}_q ( {a} QN ) ( {b} SI ) + USE SIGNAL ;\n")
        nets.append(f"    - scan_out[{i}] ( {chain[-1]} QN ) ( PIN scan_out[{i}] ) + USE SIGNAL ;\n")

    special = (f"    - VDD ( * VDD ) + USE POWER\n"
               f"      + ROUTED M2 18 + SHAPE FOLLOWPIN ( {dbu(CORE_X1)} {dbu(CORE_Y1)} ) ( {dbu(CORE_X2)} * )\n"
               f"      NEW M9 1600 + SHAPE STRIPE ( 50000 {dbu(CORE_Y1)} ) ( 50000 {dbu(CORE_Y2)} ) ;\n")

    w, h, nx, ny = dbu(DIE_W), dbu(DIE_H), dbu(DIE_W / 2), dbu(DIE_H / 2)
    (folder / "mcif.def").write_text(f"""VERSION 5.8 ;
DIVIDERCHAR "/" ;
BUSBITCHARS "[]" ;
DESIGN mcif ;
UNITS DISTANCE MICRONS 1000 ;
DIEAREA ( 0 0 ) ( 0 {h} ) ( {nx} {h} ) ( {nx} {ny} ) ( {w} {ny} ) ( {w} 0 ) ;
{chr(10).join(rows)}
COMPONENTS {len(components)} ;
{comp_text}END COMPONENTS
PINS {len(pins)} ;
{''.join(pins)}END PINS
SPECIALNETS 1 ;
{special}END SPECIALNETS
NETS {len(nets)} ;
{''.join(nets)}END NETS
END DESIGN
""")
    return folder


def run_check(folder, *extra):
    result = subprocess.run(
        [sys.executable, str(SCRIPT), "--def", str(folder / "mcif.def"),
         "--pins", str(folder / "mcif.pins"), "--settings", str(folder / "settings.tcl"), *extra],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_good_layout_passes(tmp_path):
    code, output = run_check(write_layout(tmp_path / "good"))
    assert code == 0, output
    assert "9 passed, 0 failed" in output


@pytest.mark.parametrize("fault, check", [
    ({"move_cell": (150.0, 70.0)}, "FAIL notch"),
    ({"pin_edges": {"vo_a": "north"}}, "FAIL pin sides and order"),
    ({"stage1_last": True}, "FAIL scan chains"),
    ({"lockup": None}, "without a lockup latch"),
    ({"lockup": "capture"}, "not on the launching clock"),
    ({"unbalanced": True}, "from the mean"),
])
def test_bad_layout_fails(tmp_path, fault, check):
    code, output = run_check(write_layout(tmp_path / "bad", **fault))
    assert code != 0, output
    assert check in output, output


def test_spare_flop_passes_only_when_named(tmp_path):
    folder = write_layout(tmp_path / "spare", spare_flop=True)
    code, output = run_check(folder, "--spares", "spare_*")
    assert code == 0, output
    assert "1 spare flops left out" in output
    code, output = run_check(folder)
    assert code != 0 and "1 scan flops in no chain" in output, output


# ----------------------------------------------------------------------------
# Region report
# ----------------------------------------------------------------------------

REPORT = Path(__file__).with_name("region_report.py")


def run_report(folder, congestion):
    (folder / "congestion.csv").write_text(congestion)
    result = subprocess.run(
        [sys.executable, str(REPORT), "--def", str(folder / "mcif.def"),
         "--settings", str(folder / "settings.tcl"), "--congestion", str(folder / "congestion.csv"),
         "--region", "south=1,1,100,40"],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_region_report_reads_layout(tmp_path):
    folder = write_layout(tmp_path / "good")
    gcells = "".join(f"{x},{y},{x + 5},{y + 5},{(x + y) % 90}\n"
                     for x in range(0, 200, 5) for y in range(0, 100, 5))
    code, output = run_report(folder, "x0,y0,x1,y1,value (%)\n" + gcells)
    assert code == 0, output
    assert "south" in output and "FAIL" not in output


def test_region_report_bad_table_fails(tmp_path):
    folder = write_layout(tmp_path / "bad")
    code, output = run_report(folder, "x0,y0,x1,y1,value (%)\n1,2,3\n")
    assert code != 0 and output.strip().endswith("FAIL"), output


# ----------------------------------------------------------------------------
# DRC windows
# ----------------------------------------------------------------------------

WINDOWS = Path(__file__).with_name("drc_windows.py")


def write_window(path, centre):
    import klayout.db as kdb

    layout = kdb.Layout()
    layout.dbu = 0.001
    top = layout.create_cell("mcif")
    via = layout.layer(21, 0)
    boundary = layout.layer(235, 0)
    top.shapes(boundary).insert(kdb.DBox(0, 0, DIE_W, DIE_H))
    for dx in (-4.5, 0.0, 4.5):
        for dy in (-4.5, 0.0, 4.5):
            x, y = centre[0] + dx, centre[1] + dy
            top.shapes(via).insert(kdb.DBox(x - 0.01, y - 0.01, x + 0.01, y + 0.01))
    layout.write(str(path))


def run_windows(folder, drc, *extra):
    result = subprocess.run(
        [sys.executable, str(WINDOWS), "--def", str(folder / "mcif.def"),
         "--settings", str(folder / "settings.tcl"), "--drc", str(drc), "--crossbar", "100,0,200,50", *extra],
        capture_output=True, text=True, check=False)
    return result.returncode, result.stdout + result.stderr


def test_drc_windows_places_window(tmp_path):
    folder = write_layout(tmp_path / "good")
    drc = tmp_path / "drc"
    drc.mkdir()
    write_window(drc / "window0.gds", (105.0, 15.0))
    code, output = run_windows(folder, drc)
    assert code == 0, output
    assert "judged 1 of 200 windows" in output, output


def test_drc_windows_empty_window_fails(tmp_path):
    folder = write_layout(tmp_path / "bad")
    drc = tmp_path / "drc"
    drc.mkdir()
    import klayout.db as kdb
    layout = kdb.Layout()
    layout.create_cell("mcif")
    layout.write(str(drc / "window0.gds"))
    code, output = run_windows(folder, drc)
    assert code != 0 and output.strip().endswith("FAIL"), output


def test_drc_windows_changed_cells(tmp_path):
    folder = write_layout(tmp_path / "good")
    drc = tmp_path / "drc"
    drc.mkdir()
    write_window(drc / "window0.gds", (105.0, 15.0))
    changed = tmp_path / "changed.txt"
    changed.write_text("cell cell_0\n")
    code, output = run_windows(folder, drc, "--changed", str(changed))
    assert code == 0, output
    assert "changed by the ECO" in output, output


def test_drc_windows_changed_unknown_cell_fails(tmp_path):
    folder = write_layout(tmp_path / "bad")
    drc = tmp_path / "drc"
    drc.mkdir()
    write_window(drc / "window0.gds", (105.0, 15.0))
    changed = tmp_path / "changed.txt"
    changed.write_text("cell no_such_cell\n")
    code, output = run_windows(folder, drc, "--changed", str(changed))
    assert code != 0 and output.strip().endswith("FAIL"), output


def test_frozen_macros_in_place_pass(tmp_path):
    folder = write_layout(tmp_path / "good")
    code, output = run_check(folder, "--frozen-macros", str(folder / "mcif.def"))
    assert code == 0, output
    assert "PASS frozen macros: 14 macros of the start layout, each in its place" in output, output


def test_frozen_macro_moved_fails(tmp_path):
    folder = write_layout(tmp_path / "good")
    start = tmp_path / "start.def"
    text = (folder / "mcif.def").read_text()
    line = next(line for line in text.splitlines() if line.strip().startswith("- vector_0 "))
    moved = line.replace("PLACED ( ", "PLACED ( 54", 1)
    start.write_text(text.replace(line, moved))
    code, output = run_check(folder, "--frozen-macros", str(start))
    assert code != 0, output
    assert "FAIL frozen macros: 14 macros of the start layout, 1 changed, first: vector_0 moved" in output, output

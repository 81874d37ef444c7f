#!/usr/bin/env python3
# ============================================================================
# drc_windows.py : which DRC windows were judged, against target areas
# ============================================================================

import argparse
import fnmatch
import glob
import math
import os
import sys
import traceback
from collections import Counter, defaultdict

from check_floorplan import read_def, read_lefs, read_settings, read_wiring, section, statements

WINDOW_UM = 10.0

# Vias (V1 to V8 in the platform's layer map) under SMALL_UM place a window
# file, which holds the vias within MARGIN_UM of its window
VIA_LAYERS = (21, 25, 35, 45, 55, 65, 75, 85)
SMALL_UM = 1.0
MARGIN_UM = 1.0

# Windows of the crossbar counted as its densest
DENSEST = 8


def small_shapes(layout, top, layers):
    import klayout.db as kdb

    boxes = []
    for index in layout.layer_indexes():
        layer = layout.get_info(index).layer
        if layer == 235 or (layers is not None and layer not in layers):
            continue
        for polygon in kdb.Region(top.begin_shapes_rec(index)).each():
            box = polygon.bbox().to_dtype(layout.dbu)
            if max(box.width(), box.height()) < SMALL_UM:
                boxes.append(box)
    return boxes


def judged_windows(folder, columns, rows, pitch_x, pitch_y):
    """Column and row of every window that a DRC run left in its folder."""
    import klayout.db as kdb

    files = sorted(glob.glob(os.path.join(folder, "window*.gds")))
    if not files:
        raise ValueError(f"{folder}: no window files")
    found = set()
    for path in files:
        layout = kdb.Layout()
        layout.read(path)
        top = layout.top_cell()

        # The file holds every via within a margin of its window, with wires
        # and cells whole. The vias then leave one window, or two where they
        # fill only one side, and the window holding more of them is taken.
        # A window with no via, such as one of bare rows, is placed by its
        # other small shapes.
        boxes = small_shapes(layout, top, VIA_LAYERS) or small_shapes(layout, top, None)
        if not boxes:
            raise ValueError(f"{path}: no small shape")
        right, left = min(b.right for b in boxes), max(b.left for b in boxes)
        top_edge, bottom = min(b.top for b in boxes), max(b.bottom for b in boxes)
        fits = [(c, r) for c in range(columns) for r in range(rows)
                if c * pitch_x - MARGIN_UM < right and (c + 1) * pitch_x + MARGIN_UM > left
                and r * pitch_y - MARGIN_UM < top_edge and (r + 1) * pitch_y + MARGIN_UM > bottom]
        votes = Counter((int(b.center().x // pitch_x), int(b.center().y // pitch_y)) for b in boxes)
        ranked = sorted(fits, key=lambda w: -votes[w])
        if not ranked or (len(ranked) > 1 and votes[ranked[0]] == votes[ranked[1]]):
            raise ValueError(f"{path}: its shapes fit {len(ranked)} windows")
        column, row = ranked[0]
        found.add((column, row))
    return found, len(files)


def touched(box, pitch_x, pitch_y, columns, rows):
    x1, y1, x2, y2 = box
    return {(c, r) for c in range(max(0, int(x1 // pitch_x)), min(columns - 1, int(x2 // pitch_x)) + 1)
            for r in range(max(0, int(y1 // pitch_y)), min(rows - 1, int(y2 // pitch_y)) + 1)}


def main(argv=None):
    parser = argparse.ArgumentParser(description="DRC windows judged in the dense, crossing and changed areas")
    parser.add_argument("--def", dest="def_path", required=True, help="routed DEF of the revision")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--drc", nargs="+", required=True, help="drc folders of sign-off runs")
    parser.add_argument("--crossbar", required=True, help="X0,Y0,X1,Y1 of the crossbar in um")
    parser.add_argument("--nets", default=None, help="pattern of nets whose wiring was changed")
    parser.add_argument("--changed", default=None,
                        help="file of 'cell NAME' and 'net NAME' lines that an ECO added, moved or routed again")
    arguments = parser.parse_args(argv)

    settings = read_settings(arguments.settings)
    cells = read_lefs(settings["cell_lefs"] + settings["macro_lefs"])
    design = read_def(arguments.def_path)
    width = max(x for x, _ in design["die"])
    height = max(y for _, y in design["die"])
    columns, rows = math.ceil(width / WINDOW_UM), math.ceil(height / WINDOW_UM)
    pitch_x, pitch_y = width / columns, height / rows

    judged = set()
    for folder in arguments.drc:
        found, count = judged_windows(folder, columns, rows, pitch_x, pitch_y)
        print(f"read  {folder}: {count} windows, {len(found - judged)} not judged before")
        judged |= found
    print(f"judged {len(judged)} of {columns * rows} windows of {pitch_x:.2f} x {pitch_y:.2f} um")

    # Crossbar windows by standard-cell area
    crossbar = [float(v) for v in arguments.crossbar.split(",")]
    area = defaultdict(float)
    macros = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None or component["at"] is None:
            raise ValueError(f"{name}: no LEF view or no place")
        x, y = component["at"]
        size_x, size_y = cell["size"]
        if component["orient"] in ("E", "W", "FE", "FW"):
            size_x, size_y = size_y, size_x
        if cell["class"].startswith("BLOCK"):
            macros.append((x, y, x + size_x, y + size_y))
        elif cell["class"].startswith("CORE") and "WELLTAP" not in cell["class"] \
                and "SPACER" not in cell["class"] and not component["master"].startswith(("FILL", "DECAP")):
            centre = (x + size_x / 2, y + size_y / 2)
            if crossbar[0] <= centre[0] < crossbar[2] and crossbar[1] <= centre[1] < crossbar[3]:
                area[(int(centre[0] // pitch_x), int(centre[1] // pitch_y))] += size_x * size_y
    targets = {"crossbar, densest": sorted(area, key=lambda w: -area[w])[:DENSEST]}

    # Channel crossings: where the band between the macro rows meets the
    # channels between facing macros
    if macros:
        middle = height / 2
        south = [m for m in macros if m[3] <= middle + 1]
        north = [m for m in macros if m[1] >= middle - 1]
        if not south or not north:
            raise ValueError("no macro rows found north and south of the middle")
        band = (max(m[3] for m in south), min(m[1] for m in north))
        edges = sorted(south, key=lambda m: m[0])
        channels = [(a[2], b[0]) for a, b in zip(edges, edges[1:]) if b[0] - a[2] > 5.0]
        crossings = set()
        for x1, x2 in channels:
            crossings |= touched((x1, band[0], x2, band[1]), pitch_x, pitch_y, columns, rows)
        targets["macro channel crossings"] = sorted(crossings)

    # Windows that the changed nets cross
    if arguments.nets:
        text = section(open(arguments.def_path).read(), "NETS")
        picked = [item for item in statements(text) if fnmatch.fnmatchcase(item.split()[1], arguments.nets)]
        if not picked:
            raise ValueError(f"no net matches {arguments.nets}")
        wires = read_wiring(";\n".join(picked) + ";\n", design["scale"], design["vias"])
        crossed = set()
        for _, x1, y1, x2, y2 in wires:
            crossed |= touched((x1, y1, x2, y2), pitch_x, pitch_y, columns, rows)
        targets[f"nets {arguments.nets}"] = sorted(crossed)

    # Windows of the cells and nets that an ECO changed
    if arguments.changed:
        names = {"cell": set(), "net": set()}
        for number, line in enumerate(open(arguments.changed), 1):
            fields = line.split()
            if len(fields) != 2 or fields[0] not in names:
                raise ValueError(f"{arguments.changed}:{number}: cannot read '{line.rstrip()}'")
            names[fields[0]].add(fields[1])
        if not names["cell"] and not names["net"]:
            raise ValueError(f"{arguments.changed}: no cell and no net")
        boxes = []
        for name in names["cell"]:
            component = design["components"].get(name)
            if component is None or component["at"] is None:
                raise ValueError(f"{arguments.changed}: cell {name} is not placed in the DEF")
            size_x, size_y = cells[component["master"]]["size"]
            if component["orient"] in ("E", "W", "FE", "FW"):
                size_x, size_y = size_y, size_x
            x, y = component["at"]
            boxes.append((x, y, x + size_x, y + size_y))
        text = section(open(arguments.def_path).read(), "NETS")
        picked = [item for item in statements(text) if item.split()[1] in names["net"]]
        if len(picked) != len(names["net"]):
            raise ValueError(f"{arguments.changed}: {len(names['net']) - len(picked)} nets are not in the DEF")
        boxes += [tuple(wire[1:]) for wire in read_wiring(";\n".join(picked) + ";\n", design["scale"], design["vias"])]
        changed = set()
        for box in boxes:
            changed |= touched(box, pitch_x, pitch_y, columns, rows)
        targets[f"changed by the ECO"] = sorted(changed)

    print()
    print(f"{'area':<26} {'windows':>7} {'judged':>6}   not judged (column, row)")
    for name, windows in targets.items():
        missing = [w for w in windows if w not in judged]
        listed = " ".join(f"({c},{r})" for c, r in missing) or "none"
        print(f"{name:<26} {len(windows):>7} {len(windows) - len(missing):>6}   {listed}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

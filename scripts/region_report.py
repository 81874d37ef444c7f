#!/usr/bin/env python3
# ============================================================================
# region_report.py : local utilization and congestion by region
# ============================================================================

import argparse
import csv
import sys
import traceback

from check_floorplan import read_def, read_lefs, read_settings

BIN_UM = 10.0


def overlap(a, b):
    return max(0.0, min(a[2], b[2]) - max(a[0], b[0])) * max(0.0, min(a[3], b[3]) - max(a[1], b[1]))


def parse_region(text):
    name, _, box = text.partition("=")
    values = [float(v) for v in box.split(",")]
    if not name or len(values) != 4 or values[0] >= values[2] or values[1] >= values[3]:
        raise ValueError(f"region {text!r} is not NAME=X0,Y0,X1,Y1")
    return name, tuple(values)


def read_congestion(path):
    gcells = []
    with open(path) as stream:
        rows = csv.reader(stream)
        header = next(rows, None)
        if not header or [h.strip() for h in header[:4]] != ["x0", "y0", "x1", "y1"]:
            raise ValueError(f"{path}: unexpected header {header}")
        for number, row in enumerate(rows, 2):
            if len(row) != 5:
                raise ValueError(f"{path}:{number}: cannot read {row}")
            x0, y0, x1, y1, value = (float(v) for v in row)
            gcells.append(((x0 + x1) / 2, (y0 + y1) / 2, value))
    if not gcells:
        raise ValueError(f"{path}: no gcell")
    return gcells


def percentile(values, share):
    ordered = sorted(values)
    return ordered[min(len(ordered) - 1, int(share * len(ordered)))]


def main(argv=None):
    parser = argparse.ArgumentParser(description="Utilization and routing congestion inside regions")
    parser.add_argument("--def", dest="def_path", required=True, help="placed or routed DEF")
    parser.add_argument("--settings", required=True)
    parser.add_argument("--congestion", required=True, help="routing heat map, one gcell a line")
    parser.add_argument("--region", action="append", default=[], help="NAME=X0,Y0,X1,Y1 in um")
    arguments = parser.parse_args(argv)

    settings = read_settings(arguments.settings)
    cells = read_lefs(settings["cell_lefs"] + settings["macro_lefs"])
    design = read_def(arguments.def_path)
    gcells = read_congestion(arguments.congestion)
    regions = [parse_region(text) for text in arguments.region]
    row_height = settings["row_height"]

    # Placeable area from the rows, cell area by cell centre
    rows = [(x1, y, x2, y + row_height) for _, x1, y, x2 in design["rows"]]
    standard = []
    for name, component in design["components"].items():
        cell = cells.get(component["master"])
        if cell is None:
            raise ValueError(f"no LEF for {component['master']} of {name}")
        if component["at"] is None:
            raise ValueError(f"{name} is not placed")
        kind = cell["class"]
        if not kind.startswith("CORE") or "WELLTAP" in kind or "SPACER" in kind:
            continue
        width, height = cell["size"]
        x, y = component["at"]
        standard.append((x + width / 2, y + height / 2, width * height))
    if not standard:
        raise ValueError("no standard cell placed")

    die_x = max(x for x, _ in design["die"])
    die_y = max(y for _, y in design["die"])
    regions.insert(0, ("core", (0.0, 0.0, die_x, die_y)))

    # Gcells over macros have no capacity and read full, so only gcells
    # whose centre lies on a row count.
    rows_at = {}
    for x1, y1, x2, y2 in rows:
        rows_at.setdefault(round(y1 / row_height), []).append((x1, x2))
    on_rows = [(x, y, value) for x, y, value in gcells
               if any(x1 <= x < x2 for x1, x2 in rows_at.get(int(y // row_height), []))]

    def utilization(box):
        free = sum(overlap(row, box) for row in rows)
        used = sum(area for x, y, area in standard if box[0] <= x < box[2] and box[1] <= y < box[3])
        return free, used

    def peak_bin(box):
        peak = 0.0
        x = box[0]
        while x < box[2]:
            y = box[1]
            while y < box[3]:
                free, used = utilization((x, y, min(x + BIN_UM, box[2]), min(y + BIN_UM, box[3])))
                if free > 0.5 * BIN_UM * BIN_UM:
                    peak = max(peak, used / free)
                y += BIN_UM
            x += BIN_UM
        return peak

    print(f"read  {arguments.def_path}: {len(standard)} standard cells, {len(rows)} row pieces")
    print(f"read  {arguments.congestion}: {len(gcells)} gcells, {len(on_rows)} on rows")
    print()
    print("Utilization is standard-cell area over the row area of the region, taps and fill aside,")
    print(f"and peak is that of the fullest {BIN_UM:g} um bin. Congestion is the routing heat map's")
    print("usage over capacity of the gcells on rows.")
    print()
    print(f"{'region':<12} {'box (um)':<22} {'rows (um2)':>10} {'cells (um2)':>11} {'util':>6} {'peak':>6}"
          f" {'mean':>6} {'p95':>6} {'max':>6} {'>100%':>6}")
    for name, box in regions:
        free, used = utilization(box)
        load = [value for x, y, value in on_rows if box[0] <= x < box[2] and box[1] <= y < box[3]]
        if free <= 0 or not load:
            raise ValueError(f"region {name} holds no rows or no gcells")
        over = sum(1 for value in load if value > 100.0)
        text = f"{box[0]:.0f},{box[1]:.0f} to {box[2]:.0f},{box[3]:.0f}"
        print(f"{name:<12} {text:<22} {free:>10.0f} {used:>11.0f} {100 * used / free:>5.1f}%"
              f" {100 * peak_bin(box):>5.1f}% {sum(load) / len(load):>5.1f}% {percentile(load, 0.95):>5.1f}%"
              f" {max(load):>5.1f}% {over:>6}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

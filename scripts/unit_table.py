#!/usr/bin/env python3
# ============================================================================
# unit_table.py : cells and registers of each unit
# ============================================================================

import argparse
import re
import sys
import traceback

HEADER = re.compile(r"^=== (.*?) ===$", re.M)
TOTAL = re.compile(r"^\s+(\d+)\s+([\d.]+) cells$", re.M)
REGISTER = re.compile(r"^\s+(\d+)\s+[\d.]+\s+(?:DFF|SDF)\S*$", re.M)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Cells and registers by unit from a cell usage report")
    parser.add_argument("report", help="cell usage by module, from make unit-counts")
    arguments = parser.parse_args(argv)

    with open(arguments.report) as stream:
        text = stream.read()
    parts = HEADER.split(text)
    units = {}
    for name, body in zip(parts[1::2], parts[2::2]):
        if name == "design hierarchy":
            continue
        total = TOTAL.search(body)
        if total is None:
            raise ValueError(f"{arguments.report}: no cell total for {name}")
        unit = re.split(r"__|\$", name)[0]
        entry = units.setdefault(unit, [0, 0, 0.0, 0])
        entry[0] += int(total.group(1))
        entry[1] += sum(int(count) for count in REGISTER.findall(body))
        entry[2] += float(total.group(2))
        entry[3] += 1
    if not units:
        raise ValueError(f"{arguments.report}: no module")

    cells = sum(entry[0] for entry in units.values())
    print(f"{'unit':<20} {'copies':>6} {'cells':>7} {'share':>6} {'registers':>9} {'area (um2)':>11}")
    for unit, (count, registers, area, copies) in sorted(units.items(), key=lambda item: -item[1][0]):
        print(f"{unit:<20} {copies:>6} {count:>7} {100 * count / cells:>5.1f}% {registers:>9} {area:>11.1f}")
    print(f"{'all':<20} {'':>6} {cells:>7} {'':>6} {sum(e[1] for e in units.values()):>9} "
          f"{sum(e[2] for e in units.values()):>11.1f}")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

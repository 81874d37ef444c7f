#!/usr/bin/env python3
# ============================================================================
# ir_regions.py : static IR drop by floorplan region
# ============================================================================

import argparse
import csv
import glob
import math
import os
import re
import sys
import tomllib
import traceback

SUPPLY_V = 0.63
GROUND_NETS = re.compile(r"^(VSS|GND|VGND|VSSD?)$", re.I)

# The sign-off IR run writes one NET.voltage.csv per supply net, with a row
# for each instance pin on the net. Coordinates are in um, voltages in V.
COLUMNS = ("Instance", "X location", "Y location", "Voltage")


# ----------------------------------------------------------------------------
# Inputs
# ----------------------------------------------------------------------------

def parse_region(text):
    match = re.match(r"^([A-Za-z_]\w*)=([-\d.]+),([-\d.]+),([-\d.]+),([-\d.]+)$", text)
    if not match:
        raise ValueError(f"region {text!r} is not NAME=X0,Y0,X1,Y1")
    name = match.group(1)
    x0, y0, x1, y1 = (float(value) for value in match.groups()[1:])
    if x1 <= x0 or y1 <= y0:
        raise ValueError(f"region {name} is empty")
    return name, (x0, y0, x1, y1)


def read_regions(path):
    regions = []
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            words = line.split("#", 1)[0].split()
            if not words:
                continue
            if len(words) != 5:
                raise ValueError(f"{path}:{number}: expected NAME X0 Y0 X1 Y1")
            regions.append(parse_region(f"{words[0]}={','.join(words[1:])}"))
    return regions


def read_limit(path):
    with open(path, "rb") as stream:
        limits = tomllib.load(stream)
    value = limits.get("limits", {}).get("ir_drop_pct")
    if value is None:
        raise ValueError(f"{path}: no [limits] ir_drop_pct")
    return float(value)


def read_voltages(path):
    rows = []
    with open(path, newline="") as stream:
        reader = csv.DictReader(stream, skipinitialspace=True)
        fields = [name.strip() for name in reader.fieldnames or []]
        missing = [name for name in COLUMNS if name not in fields]
        if missing:
            raise ValueError(f"{path}: no column {', '.join(missing)} (has {', '.join(fields)})")
        for number, row in enumerate(reader, 2):
            row = {key.strip(): value for key, value in row.items() if key}
            try:
                x = float(row["X location"])
                y = float(row["Y location"])
                volts = float(row["Voltage"])
            except (TypeError, ValueError):
                raise ValueError(f"{path}:{number}: cannot read {row}")
            if not all(math.isfinite(value) for value in (x, y, volts)):
                raise ValueError(f"{path}:{number}: not a number in {row}")
            rows.append((row["Instance"], x, y, volts))
    if not rows:
        raise ValueError(f"{path}: no rows")
    return rows


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Static IR drop by floorplan region")
    parser.add_argument("voltages", nargs="+",
                        help="NET.voltage.csv files, or the folder that holds them")
    parser.add_argument("--region", action="append", default=[],
                        help="NAME=X0,Y0,X1,Y1 in um; the first region that holds a pin takes it")
    parser.add_argument("--regions", help="file of lines NAME X0 Y0 X1 Y1")
    parser.add_argument("--limits", default="signoff/mcif.limits.toml")
    parser.add_argument("--supply", type=float, default=SUPPLY_V, help="supply in V")
    arguments = parser.parse_args()

    failures = 0

    def fail(message):
        nonlocal failures
        failures += 1
        print(f"FAIL  {message}")

    try:
        regions = [parse_region(text) for text in arguments.region]
        if arguments.regions:
            regions += read_regions(arguments.regions)
        if not regions:
            raise ValueError("no region given")
        limit = read_limit(arguments.limits)
        files = []
        for path in arguments.voltages:
            if os.path.isdir(path):
                found = sorted(glob.glob(os.path.join(path, "*.voltage.csv")))
                if not found:
                    raise ValueError(f"{path}: no *.voltage.csv")
                files += found
            elif os.path.isfile(path):
                files.append(path)
            else:
                raise ValueError(f"{path}: no such file")
        rails = {}
        for path in files:
            net = os.path.basename(path).split(".")[0]
            rails[net] = read_voltages(path)
            print(f"read  {path}: net {net}, {len(rails[net])} pins")
    except (ValueError, OSError, tomllib.TOMLDecodeError) as error:
        fail(str(error))
        print("FAIL")
        return 1
    print(f"read  {arguments.limits}: limit {limit:g} % of {arguments.supply:g} V")
    for name, (x0, y0, x1, y1) in regions:
        print(f"region {name:<14} x {x0:g} to {x1:g}, y {y0:g} to {y1:g} um")
    if not any(not GROUND_NETS.match(net) for net in rails):
        fail("no power rail among the files")
    if not any(GROUND_NETS.match(net) for net in rails):
        fail("no ground rail among the files")

    names = [name for name, _ in regions] + ["other"]
    print()
    print(f"{'rail':<6} {'region':<14} {'pins':>7} {'worst mV':>9} {'worst %':>8} {'limit %':>8}   "
          f"{'at':<26} verdict")
    for net, rows in sorted(rails.items()):
        nominal = 0.0 if GROUND_NETS.match(net) else arguments.supply
        worst = {name: None for name in names}
        count = {name: 0 for name in names}
        for instance, x, y, volts in rows:
            where = next((name for name, (x0, y0, x1, y1) in regions
                          if x0 <= x <= x1 and y0 <= y <= y1), "other")
            drop = abs(nominal - volts)
            count[where] += 1
            if worst[where] is None or drop > worst[where][0]:
                worst[where] = (drop, instance, x, y)
        for name in names:
            if worst[name] is None:
                if name != "other":
                    fail(f"{net}: region {name} holds no pin")
                continue
            drop, instance, x, y = worst[name]
            share = 100.0 * drop / arguments.supply
            verdict = "ok" if share <= limit else "FAIL"
            if verdict == "FAIL":
                failures += 1
            print(f"{net:<6} {name:<14} {count[name]:>7} {1e3 * drop:>9.2f} {share:>8.2f} "
                  f"{limit:>8.2f}   ({x:8.2f}, {y:8.2f}) um    {verdict}")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

#!/usr/bin/env python3
# ============================================================================
# check_margins.py : layout slack by scene against the repair margins
# ============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^scene\s+WNS \(ps\)\s+TNS \(ps\)\s+hold \(ps\)$")
ROW = re.compile(r"^(\w+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)\s+(-?\d+\.\d+)$")
SCENES = ["func_slow", "func_fast", "shift_slow", "shift_fast"]


class ReportError(Exception):
    pass


def read_scenes(path):
    scenes = {}
    in_table = False
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.strip()
            if HEADER.match(text):
                if scenes:
                    raise ReportError(f"{path}:{number}: a second scene table")
                in_table = True
                continue
            if not in_table:
                continue
            if not text:
                break
            row = ROW.match(text)
            if row is None:
                raise ReportError(f"{path}:{number}: cannot read '{text}'")
            scenes[row.group(1)] = (float(row.group(2)), float(row.group(4)))
    missing = [scene for scene in SCENES if scene not in scenes]
    if missing:
        raise ReportError(f"{path}: no row for {', '.join(missing)}")
    return scenes


def main():
    parser = argparse.ArgumentParser(description="layout slack against the repair margins")
    parser.add_argument("report", help="stage report of the finished layout")
    parser.add_argument("--setup-min", type=float, required=True, help="ps, at the slow scenes")
    parser.add_argument("--hold-min", type=float, required=True, help="ps, at every scene")
    arguments = parser.parse_args()

    try:
        scenes = read_scenes(arguments.report)
    except (ReportError, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    failures = 0
    for scene in SCENES:
        setup, hold = scenes[scene]
        setup_good = not scene.endswith("_slow") or setup >= arguments.setup_min
        hold_good = hold >= arguments.hold_min
        failures += (not setup_good) + (not hold_good)
        print(f"{scene:<12} setup {setup:+8.1f} ps {'ok' if setup_good else 'FAIL':<5} "
              f"hold {hold:+7.1f} ps {'ok' if hold_good else 'FAIL'}")
    print(f"bounds: setup at least {arguments.setup_min:+.1f} ps at SS, hold at least {arguments.hold_min:+.1f} ps")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

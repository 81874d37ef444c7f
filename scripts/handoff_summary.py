#!/usr/bin/env python3
# ============================================================================
# handoff_summary.py : worst model difference by group from hand-off reports
# ============================================================================
# Reads the port reports that make check-handoff-REVISION leaves in its work
# folder and prints, for each comparison, group and check, the port
# difference nearest its bound over both modes and the three corners, or
# with --by-corner for each mode and corner. The check itself judges the
# ports; this only tabulates its reports.

import argparse
import fnmatch
import os
import sys

OPTIMISM_PS = 10.0
PESSIMISM_PS = 20.0
MODES = ("func", "shift")
CORNERS = ("slow", "typical", "fast")
COMPARISONS = {"sign-off": ("{mode}_{corner}.tsv", "layout_{mode}_{corner}.tsv"),
               "chip": ("chip_model_{mode}_{corner}.tsv", "chip_netlist_{mode}_{corner}.tsv")}


def read_report(path):
    groups = {}
    ports = {}
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] == "group" and len(fields) == 3:
                groups[fields[1]] = fields[2]
            elif fields[0] == "port" and len(fields) in (5, 6):
                value = None if fields[4] == "none" else float(fields[4])
                ports.setdefault(fields[1], {})[fields[3]] = value
            elif fields[0] in ("mode", "corner", "view", "constraints", "model", "layout", "parasitics") \
                    and len(fields) == 2:
                continue
            else:
                raise ValueError(f"{path}, line {number}: unread line")
    if not ports:
        raise ValueError(f"{path}: no port")
    return groups, ports


def weight(difference):
    return difference / OPTIMISM_PS if difference > 0 else -difference / PESSIMISM_PS


def summarize(folder, by_corner=False):
    """(comparison, group, check) -> (difference, port, mode, corner), with
    the mode and corner in the key as well when by_corner, and the number of
    port checks compared."""
    nearest = {}
    compared = 0
    for comparison, (left, right) in COMPARISONS.items():
        for mode in MODES:
            for corner in CORNERS:
                groups, model = read_report(os.path.join(folder, f"{mode}_{corner}.tsv"))
                _, model = read_report(os.path.join(folder, left.format(mode=mode, corner=corner)))
                _, reference = read_report(os.path.join(folder, right.format(mode=mode, corner=corner)))
                for port, checks in model.items():
                    group = next((name for name, pattern in groups.items()
                                  if fnmatch.fnmatchcase(port, pattern)), None)
                    for check, value in checks.items():
                        other = reference.get(port, {}).get(check)
                        if value is None or other is None:
                            continue
                        compared += 1
                        difference = value - other
                        key = (comparison, group, check) + ((mode, corner) if by_corner else ())
                        if key not in nearest or weight(difference) > weight(nearest[key][0]):
                            nearest[key] = (difference, port, mode, corner)
    return nearest, compared


def main(argv=None):
    parser = argparse.ArgumentParser(description="Tabulate the hand-off check's port reports.")
    parser.add_argument("folders", nargs="+", help="work folders of make check-handoff-REVISION")
    parser.add_argument("--by-corner", action="store_true", help="a row for each mode and corner")
    args = parser.parse_args(argv)

    status = 0
    print(f"{'revision':10} {'comparison':10} {'group':10} {'check':6} {'diff':>8}  {'port':18} where")
    for folder in args.folders:
        name = os.path.basename(os.path.normpath(folder))
        try:
            nearest, compared = summarize(folder, args.by_corner)
        except (OSError, ValueError) as error:
            print(f"handoff_summary: {error}", file=sys.stderr)
            status = 1
            continue
        order = sorted(nearest.items(), key=lambda item: (item[0][:3], MODES.index(item[1][2]),
                                                          CORNERS.index(item[1][3])))
        for key, (difference, port, mode, corner) in order:
            comparison, group, check = key[:3]
            outside = "" if -PESSIMISM_PS <= difference <= OPTIMISM_PS else "  outside"
            print(f"{name:10} {comparison:10} {group:10} {check:6} {difference:+8.2f}  {port:18} "
                  f"{mode}/{corner}{outside}")
        print(f"{name:10} {compared} port checks compared")
    return status


if __name__ == "__main__":
    sys.exit(main())

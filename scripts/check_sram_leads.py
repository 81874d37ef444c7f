#!/usr/bin/env python3
# ============================================================================
# check_sram_leads.py : SRAM clock leads against their bounds
# ============================================================================

import argparse
import re
import sys

HEADER = re.compile(r"^SRAM \((\w+)\)\s+clock\s+registers\s+lead\s+mean lead(\s+earliest\s+early lead)?$")
NUMBER = r"\s+(-?\d+\.\d+)"
ROW = re.compile(r"^(\S+)" + NUMBER * 4 + "$")
EARLY_ROW = re.compile(r"^(\S+)" + NUMBER * 6 + "$")


class ReportError(Exception):
    pass


def read_report(path, column="lead"):
    tables = {}
    corner = None
    pattern = ROW
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            text = line.rstrip("\n")
            if not text.strip():
                continue
            header = HEADER.match(text)
            if header:
                corner = header.group(1)
                if corner in tables:
                    raise ReportError(f"{path}:{number}: corner {corner} reported twice")
                tables[corner] = {}
                pattern = EARLY_ROW if header.group(2) else ROW
                if column == "early" and pattern is ROW:
                    raise ReportError(f"{path}:{number}: the report has no early lead")
                continue
            row = pattern.match(text)
            if row is None or corner is None:
                raise ReportError(f"{path}:{number}: cannot read '{text}'")
            if row.group(1) in tables[corner]:
                raise ReportError(f"{path}:{number}: {row.group(1)} listed twice")
            tables[corner][row.group(1)] = float(row.group(7 if column == "early" else 4))
    if not tables:
        raise ReportError(f"{path}: no SRAM table")
    return tables


def main():
    parser = argparse.ArgumentParser(description="SRAM clock leads over their write registers")
    parser.add_argument("reports", nargs="+", help="SRAM clock reports, one corner each")
    parser.add_argument("--corners", nargs="+", default=["slow", "fast"])
    parser.add_argument("--srams", type=int, default=14)
    parser.add_argument("--min-lead", type=float, required=True, help="ps")
    parser.add_argument("--max-lead", type=float, required=True, help="ps")
    parser.add_argument("--against", choices=["mean", "earliest"], default="mean",
                        help="the write registers' mean or their earliest register")
    arguments = parser.parse_args()
    column = "early" if arguments.against == "earliest" else "lead"

    tables = {}
    try:
        for path in arguments.reports:
            for corner, rows in read_report(path, column).items():
                if corner in tables:
                    raise ReportError(f"{path}: corner {corner} is in another report too")
                tables[corner] = rows
    except (ReportError, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    failures = 0
    for corner in arguments.corners:
        rows = tables.get(corner)
        if rows is None:
            print(f"FAIL  no table for the {corner} corner")
            failures += 1
            continue
        if len(rows) != arguments.srams:
            print(f"FAIL  {corner}: {len(rows)} SRAMs, {arguments.srams} expected")
            failures += 1
        for name, lead in sorted(rows.items()):
            good = arguments.min_lead <= lead <= arguments.max_lead
            if not good:
                failures += 1
            print(f"{corner:<6} {name:<42} lead {lead:+7.1f} ps   {'ok' if good else 'FAIL'}")
        print(f"{corner:<6} leads {min(rows.values()):+.1f} to {max(rows.values()):+.1f} ps, "
              f"bounds {arguments.min_lead:+.1f} to {arguments.max_lead:+.1f} ps")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

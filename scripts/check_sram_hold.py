#!/usr/bin/env python3
# ============================================================================
# check_sram_hold.py : sign-off hold at the SRAM inputs against a bound
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

PIN = re.compile(r"^(.*)/(wd_in|addr_in|we_in|ce_in)(\[\d+\])?$")
CLASSES = {"wd_in": "data", "addr_in": "address", "we_in": "enables", "ce_in": "enables"}


class ReportError(Exception):
    pass


def read_holds(path):
    """Worst hold slack in ps of each SRAM input class, by SRAM."""
    worst = defaultdict(dict)
    rows = 0
    with open(path) as stream:
        for number, line in enumerate(stream, 1):
            fields = line.rstrip("\n").split("\t")
            if fields[0] != "slack" or fields[1:3] != ["min", "hold"]:
                continue
            if len(fields) < 6:
                raise ReportError(f"{path}:{number}: cannot read the slack row '{line.strip()}'")
            match = PIN.match(fields[5])
            if not match:
                continue
            try:
                slack = 1000.0 * float(fields[4])
            except ValueError:
                raise ReportError(f"{path}:{number}: cannot read the slack '{fields[4]}'") from None
            sram, kind = match.group(1), CLASSES[match.group(2)]
            worst[sram][kind] = min(slack, worst[sram].get(kind, slack))
            rows += 1
    if not rows:
        raise ReportError(f"{path}: no hold slack at an SRAM input")
    return worst


def main():
    parser = argparse.ArgumentParser(description="sign-off hold at the SRAM inputs")
    parser.add_argument("timing", help="sign-off's timing facts of one mode and corner (sta.tsv)")
    parser.add_argument("--min-slack", type=float, required=True, help="ps, at the data and address pins")
    parser.add_argument("--srams", type=int, default=14)
    arguments = parser.parse_args()

    try:
        worst = read_holds(arguments.timing)
    except (ReportError, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    failures = 0
    if len(worst) != arguments.srams:
        print(f"FAIL  {len(worst)} SRAMs with hold facts, {arguments.srams} expected")
        failures += 1
    print(f"{'SRAM':<42} {'data':>8} {'address':>8} {'enables':>8}")
    for sram in sorted(worst):
        values = worst[sram]
        bad = [kind for kind in ("data", "address") if kind not in values or values[kind] < arguments.min_slack]
        failures += len(bad)
        cells = [f"{values[kind]:+8.1f}" if kind in values else f"{'none':>8}" for kind in ("data", "address", "enables")]
        print(f"{sram:<42} {' '.join(cells)}   {'ok' if not bad else 'FAIL ' + ', '.join(bad)}")
    lowest = min(values[kind] for values in worst.values() for kind in ("data", "address") if kind in values)
    print(f"worst at data and address {lowest:+.1f} ps, bound {arguments.min_slack:+.1f} ps")
    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    sys.exit(main())

#!/usr/bin/env python3
# ============================================================================
# check_vt_mix.py : threshold-voltage mix of the standard cells
# ============================================================================

import argparse
import fnmatch
import gzip
import re
import sys
import traceback
from collections import Counter

from check_clock_gating import NetlistError, display, read_netlist

# The specification's limit on SLVT, in percent of the standard-cell instances
MAX_SLVT_PCT = 25.0

VT_SUFFIX = re.compile(r"_ASAP7_75t_(L|SL|R)$")
VT_NAMES = {"L": "LVT", "R": "RVT", "SL": "SLVT"}

PHYSICAL = [
    ("tap", re.compile(r"^TAPCELL")),
    ("fill", re.compile(r"^FILLER")),
    ("decap", re.compile(r"^DECAP")),
]


# ----------------------------------------------------------------------------
# Readers
# ----------------------------------------------------------------------------

def masters_from_def(path):
    opener = gzip.open if path.endswith(".gz") else open
    masters = Counter()
    declared = None
    inside = False
    statement = ""
    with opener(path, "rt") as stream:
        for number, line in enumerate(stream, 1):
            words = line.split()
            if not inside:
                if words[:1] == ["COMPONENTS"]:
                    if len(words) < 2 or not words[1].isdigit():
                        raise NetlistError(f"{path}:{number}: cannot read the COMPONENTS count")
                    declared = int(words[1])
                    inside = True
                continue
            if words[:2] == ["END", "COMPONENTS"]:
                inside = False
                break
            statement += " " + line.strip()
            if not statement.rstrip().endswith(";"):
                continue
            parts = statement.split()
            statement = ""
            if len(parts) < 3 or parts[0] != "-":
                raise NetlistError(f"{path}:{number}: cannot read the component {' '.join(parts)[:60]}")
            masters[parts[2]] += 1
    if declared is None:
        raise NetlistError(f"{path}: no COMPONENTS section")
    if inside:
        raise NetlistError(f"{path}: COMPONENTS section has no end")
    if sum(masters.values()) != declared:
        raise NetlistError(f"{path}: {sum(masters.values())} components read, {declared} declared")
    return masters


def masters_from_netlist(path, top):
    netlist = read_netlist(path, [], top)
    return Counter(instance.master for instance in netlist.instances.values()), netlist


# ----------------------------------------------------------------------------
# Check
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser(description="Vt mix of the standard cells")
    parser.add_argument("design", help="final netlist (.v) or DEF (.def)")
    parser.add_argument("--top", default=None)
    parser.add_argument("--macros", nargs="*", default=["fakeram_*"],
                        help="patterns of macro cells, counted apart")
    parser.add_argument("--max-slvt", type=float, default=MAX_SLVT_PCT,
                        help="bound on the SLVT share in percent, at most the specification's")
    arguments = parser.parse_args()
    if not 0 < arguments.max_slvt <= MAX_SLVT_PCT:
        print(f"FAIL  an SLVT bound of {arguments.max_slvt}% is outside (0, {MAX_SLVT_PCT:.0f}]")
        print("FAIL")
        return 1

    try:
        if re.search(r"\.def(\.gz)?$", arguments.design):
            masters = masters_from_def(arguments.design)
            print(f"read  {arguments.design}: {sum(masters.values())} components, "
                  f"{len(masters)} cells")
        else:
            masters, netlist = masters_from_netlist(arguments.design, arguments.top)
            print(f"read  {arguments.design}: module {display(netlist.module)}, "
                  f"{sum(masters.values())} instances, {len(masters)} cells")
    except (NetlistError, OSError) as error:
        print(f"FAIL  {error}")
        print("FAIL")
        return 1

    vt_counts = Counter()
    apart = Counter()
    unknown = Counter()
    for master, count in masters.items():
        kind = next((name for name, pattern in PHYSICAL if pattern.match(master)), None)
        if kind:
            apart[kind] += count
        elif any(fnmatch.fnmatchcase(master, pattern) for pattern in arguments.macros):
            apart["macro"] += count
        elif VT_SUFFIX.search(master):
            vt_counts[VT_NAMES[VT_SUFFIX.search(master).group(1)]] += count
        else:
            unknown[master] += count

    failures = 0
    cells = sum(vt_counts.values())
    print()
    print(f"{'class':<8} {'instances':>10} {'share':>8}")
    for vt in ("LVT", "RVT", "SLVT"):
        share = 100.0 * vt_counts[vt] / cells if cells else 0.0
        print(f"{vt:<8} {vt_counts[vt]:>10} {share:>7.2f}%")
    print(f"{'cells':<8} {cells:>10}")
    for kind in ("macro", "tap", "fill", "decap"):
        print(f"{kind:<8} {apart[kind]:>10}   not counted")
    print()

    for master, count in sorted(unknown.items()):
        print(f"FAIL  {count} instances of {master}, which is neither a kit cell nor a macro")
        failures += 1
    if cells == 0:
        print("FAIL  no standard cells found")
        failures += 1
    else:
        share = 100.0 * vt_counts["SLVT"] / cells
        verdict = "ok" if share <= arguments.max_slvt else "FAIL"
        if verdict == "FAIL":
            failures += 1
        print(f"SLVT share {share:.2f}% of {cells} cells, at most {arguments.max_slvt:g}%   {verdict}")

    print("PASS" if failures == 0 else "FAIL")
    return 0 if failures == 0 else 1


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

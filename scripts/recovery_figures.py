#!/usr/bin/env python3
# ============================================================================
# recovery_figures.py : hold cells, leakage and spares against their bars
# ============================================================================

import argparse
import fnmatch
import sys
import traceback
from collections import Counter

HOLD_PATTERN = "hold*"
SPARE_PATTERN = "spare_*"
MACRO_PATTERN = "fakeram*"


def read_power(path):
    """Instance, cell and leakage in W of sign-off's power table."""
    rows = []
    with open(path) as stream:
        if not stream.read().endswith("\n"):
            raise ValueError(f"{path}: the last line is cut off")
        stream.seek(0)
        header = stream.readline().rstrip("\n").split("\t")
        if header[:2] != ["instance", "cell"] or "leakage_w" not in header:
            raise ValueError(f"{path}: not a power table (header {header[:3]})")
        column = header.index("leakage_w")
        for number, line in enumerate(stream, 2):
            fields = line.rstrip("\n").split("\t")
            if len(fields) != len(header):
                raise ValueError(f"{path}:{number}: {len(fields)} fields, {len(header)} expected")
            rows.append((fields[0], fields[1], float(fields[column])))
    if not rows:
        raise ValueError(f"{path}: no instance")
    return rows


def main(argv=None):
    parser = argparse.ArgumentParser(description="Hold cells, leakage and spare cells of a layout")
    parser.add_argument("power", help="sign-off's power table (power/instances.tsv)")
    parser.add_argument("--hold-max", type=int, required=True, help="most hold cells")
    parser.add_argument("--leakage-max-mw", type=float, required=True, help="most leakage, mW")
    parser.add_argument("--macros", type=int, required=True, help="SRAM instances that the table holds")
    arguments = parser.parse_args(argv)

    rows = read_power(arguments.power)
    hold = Counter(cell for name, cell, _ in rows if fnmatch.fnmatchcase(name, HOLD_PATTERN))
    spares = [(cell, leakage) for name, cell, leakage in rows if fnmatch.fnmatchcase(name, SPARE_PATTERN)]
    total = sum(leakage for _, _, leakage in rows) * 1e3
    macros = sum(leakage for _, cell, leakage in rows if fnmatch.fnmatchcase(cell, MACRO_PATTERN)) * 1e3
    spare_leakage = sum(leakage for _, leakage in spares) * 1e3

    macro_count = sum(1 for _, cell, _ in rows if fnmatch.fnmatchcase(cell, MACRO_PATTERN))
    if macro_count != arguments.macros:
        raise ValueError(f"{arguments.power}: {macro_count} SRAM instances, {arguments.macros} expected")

    hold_count = sum(hold.values())
    print(f"hold cells {hold_count}: " + ", ".join(f"{cell} {count}" for cell, count in hold.most_common()))
    print(f"spare cells {len(spares)}, leakage {spare_leakage:.4f} mW")
    print(f"leakage {total:.3f} mW: SRAM macros {macros:.3f} mW, standard cells {total - macros:.3f} mW")

    failed = 0
    for label, value, bar in (("hold cells", hold_count, arguments.hold_max),
                              ("leakage (mW)", round(total, 3), arguments.leakage_max_mw)):
        verdict = "PASS" if value <= bar else "FAIL"
        failed += verdict == "FAIL"
        print(f"{verdict} {label}: {value} against at most {bar}")
    print("FAIL" if failed else "PASS")
    return 1 if failed else 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except Exception:
        traceback.print_exc(file=sys.stdout)
        print("FAIL")
        sys.exit(1)

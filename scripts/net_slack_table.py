#!/usr/bin/env python3
# ============================================================================
# net_slack_table.py : slack of the changed nets by mode and corner
# ============================================================================

import argparse
import os
import sys

CORNERS = (("slow", "SS"), ("typical", "TT"), ("fast", "FF"))
MODES = ("func", "shift")


def read(path):
    rows = {}
    with open(path) as table:
        for line in table:
            if line.startswith("#") or line.startswith("net\t"):
                continue
            net, driver, setup, hold = line.rstrip("\n").split("\t")
            rows[net] = (driver, setup, hold)
    return rows


def number(text):
    return None if text == "-" else float(text)


def main(argv=None):
    parser = argparse.ArgumentParser(description="Table of the changed nets' slack")
    parser.add_argument("folder", help="folder with net_slack_MODE_CORNER.tsv")
    arguments = parser.parse_args(argv)

    tables = {}
    for mode in MODES:
        for corner, _ in CORNERS:
            path = os.path.join(arguments.folder, f"net_slack_{mode}_{corner}.tsv")
            if not os.path.exists(path):
                sys.exit(f"net_slack_table: {path} is missing")
            tables[(mode, corner)] = read(path)

    nets = sorted(tables[("func", "slow")])
    heads = [f"{mode} {check} {label}" for mode in MODES for check in ("setup", "hold")
             for _, label in CORNERS]
    print("net\t" + "\t".join(heads))
    worst = {}
    for net in nets:
        values = []
        for mode in MODES:
            for column, check in ((1, "setup"), (2, "hold")):
                for corner, label in CORNERS:
                    text = tables[(mode, corner)].get(net, ("", "-", "-"))[column]
                    values.append(text)
                    value = number(text)
                    key = (mode, check, label)
                    if value is not None and (key not in worst or value < worst[key][0]):
                        worst[key] = (value, net)
        print(net + "\t" + "\t".join(values))
    print()
    for (mode, check, label), (value, net) in sorted(worst.items()):
        print(f"worst {mode} {check} {label}: {value:+.1f} ps on {net}")
    return 0


if __name__ == "__main__":
    sys.exit(main())

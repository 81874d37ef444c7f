#!/usr/bin/env python3
# ============================================================================
# stage_table.py : worst setup path of each unit and stage
# ============================================================================

import argparse
import re
import sys
from collections import defaultdict

PATH_START = re.compile(r"^Startpoint: (\S+)", re.M)
ENDPOINT = re.compile(r"^Endpoint: (\S+)", re.M)
SLACK = re.compile(r"^\s+(-?[\d.]+)\s+slack \((MET|VIOLATED)\)", re.M)
CLOCK_DELAY = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+clock network delay", re.M)
ARRIVAL = re.compile(r"^\s+(-?[\d.]+)\s+data arrival time", re.M)
CELL_LINE = re.compile(r"^\s+(\d+)\s+([\d.]+)\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+) \((\S+)\)")
PIN_LINE = re.compile(r"^\s+(-?[\d.]+)\s+(-?[\d.]+)\s+[\^v]\s+(\S+)/(\S+) \((\S+)\)")
SRAM = re.compile(r"fakeram")
PASSIVE = re.compile(r"^(BUF|INV|HB)")

CLASSES = ("SRAM access", "clock skew", "high fanout", "wire", "logic depth")


def unit_of(name):
    parts = re.sub(r"\[\d+\]", "[*]", name).split(".")
    units = [part for part in parts[:-1] if part.startswith(("u_", "g_"))]
    return ".".join(units) if units else "(top)"


def stage_of(name):
    register = name.split(".")[-1]
    register = re.sub(r"\$.*$", "", register)
    return re.sub(r"\[\d+\]", "", register)


def parse(text, source):
    starts = [match.start() for match in PATH_START.finditer(text)]
    if not starts:
        raise ValueError(f"{source}: no path in the report")
    paths = []
    for index, start in enumerate(starts):
        end = starts[index + 1] if index + 1 < len(starts) else len(text)
        block = text[start:end]
        startpoint = PATH_START.search(block).group(1)
        endpoint = ENDPOINT.search(block)
        slack = SLACK.search(block)
        arrival = ARRIVAL.search(block)
        clocks = CLOCK_DELAY.findall(block)
        if endpoint is None or slack is None or arrival is None:
            raise ValueError(f"{source}: path from {startpoint} could not be parsed")
        ported = "(input port" in block.split("\n")[0] or "output external delay" in block
        if len(clocks) < 2 and not (ported or "max_delay" in block):
            raise ValueError(f"{source}: path from {startpoint} has no clock delays")
        cells = 0
        logic = 0
        fanout = 0
        wire = 0.0
        longest = 0.0
        sram = bool(SRAM.search(block.split("data arrival time")[0]))
        for line in block.split("\n"):
            cell = CELL_LINE.match(line)
            if cell:
                cells += 1
                fanout = max(fanout, int(cell.group(1)))
                if not PASSIVE.match(cell.group(7)):
                    logic += 1
                continue
            pin = PIN_LINE.match(line)
            if pin and "data arrival" not in line:
                wire += float(pin.group(1))
                longest = max(longest, float(pin.group(1)))
        launch = float(clocks[0][0]) if len(clocks) == 2 else 0.0
        capture = float(clocks[-1][0]) if len(clocks) == 2 else 0.0
        paths.append({
            "start": startpoint,
            "end": endpoint.group(1),
            "slack": float(slack.group(1)),
            "arrival": float(arrival.group(1)),
            "launch": launch,
            "capture": capture,
            "cells": cells,
            "logic": logic,
            "fanout": fanout,
            "wire": wire,
            "longest": longest,
            "sram": sram or bool(SRAM.search(startpoint)),
        })
    return paths


def classify(path, period, skew_limit, fanout_limit, wire_share, net_limit):
    data = path["arrival"] - path["launch"]
    if path["sram"]:
        return "SRAM access"
    if path["launch"] - path["capture"] > skew_limit and path["slack"] + path["launch"] - path["capture"] >= 0:
        return "clock skew"
    if path["fanout"] >= fanout_limit:
        return "high fanout"
    if path["longest"] >= net_limit or (data > 0 and path["wire"] / data >= wire_share):
        return "wire"
    return "logic depth"


def main(argv=None):
    parser = argparse.ArgumentParser(description="Worst setup path of each unit and stage from a path report")
    parser.add_argument("report", help="report_checks output of stage_paths.tcl")
    parser.add_argument("--period", type=float, required=True, help="clock period in ps")
    parser.add_argument("--uncertainty", type=float, default=25.0)
    parser.add_argument("--skew", type=float, default=30.0, help="launch-capture skew that counts as the cause, ps")
    parser.add_argument("--fanout", type=int, default=16, help="net fanout that counts as high")
    parser.add_argument("--wire-share", type=float, default=0.25, help="share of the data path in wires")
    parser.add_argument("--net-delay", type=float, default=40.0, help="delay of one net that counts as a long wire, ps")
    parser.add_argument("--stages", action="store_true", help="one row per register stage, not per unit")
    arguments = parser.parse_args(argv)

    with open(arguments.report) as stream:
        paths = parse(stream.read(), arguments.report)

    groups = defaultdict(list)
    for path in paths:
        key = unit_of(path["end"])
        if arguments.stages:
            key = f"{key}.{stage_of(path['end'])}"
        groups[key].append(path)

    budget = arguments.period - arguments.uncertainty
    print(f"{len(paths)} endpoints read, budget {budget:.1f} ps after uncertainty")
    print(f"{'unit or stage':48s} {'ends':>5s} {'fail':>5s} {'worst':>7s} {'depth':>5s} {'cells':>5s} "
          f"{'fanout':>6s} {'wire':>6s} {'net':>5s} {'skew':>6s}  class of the worst path")
    counts = defaultdict(int)
    for key, members in sorted(groups.items(), key=lambda item: min(p["slack"] for p in item[1])):
        worst = min(members, key=lambda p: p["slack"])
        failing = [p for p in members if p["slack"] < 0]
        label = classify(worst, arguments.period, arguments.skew, arguments.fanout, arguments.wire_share,
                         arguments.net_delay)
        for path in failing:
            counts[classify(path, arguments.period, arguments.skew, arguments.fanout, arguments.wire_share,
                         arguments.net_delay)] += 1
        print(f"{key[:48]:48s} {len(members):5d} {len(failing):5d} {worst['slack']:7.1f} {worst['logic']:5d} "
              f"{worst['cells']:5d} {worst['fanout']:6d} {worst['wire']:6.1f} {worst['longest']:5.1f} "
              f"{worst['launch'] - worst['capture']:6.1f}  "
              f"{label if worst['slack'] < 0 else '-'}")
    print()
    print("failing endpoints by class:", ", ".join(f"{name} {counts[name]}" for name in CLASSES))
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except (OSError, ValueError) as error:
        print(f"stage_table: {error}", file=sys.stderr)
        sys.exit(2)
